Design review
=============

The plan's design review gave fifteen findings (O, L and B), and each was fixed in
the plan before design work started. Rows S1 to S5 come from a second reading of
the revised plan. The last column names the test or run that covers each finding
and its result on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - O1
     - A store miss had no physical address, no W check and no synonym check. A
       store to a page that the unit had not read went out with no valid
       address, and a store through a synonym left the resident copy of the line
       stale.
     - critical
     - A store miss goes through the miss queue for a TLB lookup, a W check and an
       alias check, and reads nothing. Merge buffer entries carry their PPN and
       pending writes are keyed on PA. A store whose line is resident under
       another virtual tag retags that way and completes as a hit.
     - protocol model (messages); bench run synonyms (store miss through one
       name with the line cached under the other, and to a cold line) passes
   * - O2
     - Load A misses, then store A misses and drains, then a second load of A
       merges into the first miss entry. The refill installs the line as it was
       before the store.
     - critical
     - A store to a line with a live miss entry closes that entry to merges. Its
       refill answers only the requests already waiting and is not installed, and
       a later miss to the line takes a new entry behind the store's write.
     - protocol model (messages); its counterexample is the O2 section of bench
       run order, which passes
   * - O3
     - Two byte stores to one slice, one cycle apart, both read the old slice, and
       the second write loses the first byte. A load right behind a store hit
       reads the slice before the merge, and the merge write meets a read on the
       single macro port.
     - critical
     - Each bank has one port schedule for reads, store writes, refills and
       retags. Slices in flight are forwarded by {set, way}, and a full-slice
       store skips the read.
     - protocol model (pipeline); bench run stores (sixteen byte stores one
       cycle apart into one slice, then a load, cached and uncached) passes
   * - O4
     - Two misses through VA1 and VA2 to one physical line are in flight at once.
       Both pass the alias check against the physical tags and fill two ways,
       which then hold different data for one address.
     - serious
     - The alias check also compares the PA of the live miss entries, and the
       second miss attaches to the first entry.
     - protocol model (messages); bench run synonyms (one indexed load through
       both names to cold lines) passes
   * - O5
     - A store that crosses a page boundary hits on the second page and reaches
       memory before the fault on the first page is known.
     - serious
     - The top keeps a translated-through index that advances in element order,
       and a store merges only once that index has passed its element.
     - bench run faults (a store across a page whose fault comes late) passes
   * - L1
     - Eight misses fill the miss queue and a ninth stalls its bank. The first
       refill then cannot get its slot in that bank, no entry is freed, and the
       unit hangs.
     - critical
     - Nothing stalls between queue select and the miss register. A refused miss
       is replayed from its request queue entry, and the top reserves the refill
       slot in all four banks ahead of the broadcast.
     - protocol model (pipeline) with a one-entry miss queue; the L1 section of
       bench run order (indexed loads to more lines than the miss queue
       holds) passes
   * - L2
     - TLB valid bits kept in the macro are random after power-up, so a random
       PPN can hit and X reaches ``axi_ar*`` in four-state simulation.
     - critical
     - The 256 TLB valid bits are flip-flops beside the macro, cleared by reset,
       by a flush and at the end of a BIST run.
     - four-state reset simulation (``tests/xcheck``) passes; the bench on the
       final netlist from random macro contents waits for the first full
       layout pass
   * - L3
     - MBIST_START during store traffic lets a drain read March data as its PPN
       and write to a wrong address. The run also leaves valid bits set over
       macros that now hold test patterns.
     - critical
     - A BIST run starts only when the unit is idle, and a refused start is
       reported in MBIST_STATUS. The run holds ``cmd_ready`` low, switches the
       macro muxes with chip enables low, and clears the valid bits and the TLB
       at its end.
     - bench run bist (a start refused in every phase of a stream) passes
   * - L4
     - A ready output on a synchronous reset accepts a transfer as reset is
       asserted and then drops it. A read error response leaves bad data
       installed, and a write error response is lost.
     - serious
     - Ready and valid outputs are forced low by the asynchronous reset, and the
       outcome of each reset for transfers in flight is specified. A refill with
       an error is not installed and faults its command, and a write error sets a
       sticky register with its address.
     - bench run reset (each reset in mid-traffic and at its minimum length)
       and bench run faults (SLVERR on R and on B) pass
   * - L5
     - With ``tck`` stopped, ``trst_n`` could not reset a TAP built on a
       synchronised reset, so a random instruction could start a BIST run. The
       func and shift modes left the TAP registers without a clock.
     - serious
     - The TAP registers take ``trst_n`` asynchronously, ``tck`` is defined in
       all modes, and BIST starts on a rising edge of the synchronised request.
     - bench run reset (``trst_n`` with ``tck`` stopped in Shift-DR) passes;
       the early checks of both levels read the SDC of every mode, and slack
       in every mode waits for the first full layout pass
   * - B1
     - The crossbar's cut between banks 1 and 2 carries about 1,100 wires, which
       need 40 to 45 um of horizontal tracks, and the south strip was 26 um.
     - critical
     - The south strip is 45 um, the banks about 78 x 128 um and the die about
       390 x 195 um.
     - runs r03 to r06 place the top with the 45 um south strip and channels of
       7.78 to 8.21 um; the top's global route, which shows the crossbar's
       congestion, is not run yet
   * - B2
     - The TLB macro is 46.8 um tall and did not fit the 35 um north strip
       without a rotation that turns its M4 pins and supply stripes.
     - serious
     - The TLB stands unrotated in the east column beside the MMU pins.
     - the floorplan check on the top's placement (run r06) finds the TLB
       unrotated in the east column; CI runs that check on the bank only
   * - B3
     - Cycle 3 both selected from the queue and claimed a path with nothing but a
       flip-flop before the tag macro. Registering the select would make a load
       hit take 11 cycles.
     - serious
     - Cycle 3 is the queue select, the BIST mux and the wire to the macro,
       budgeted at about 525 ps of 938 at SS.
     - run r02: every path into the tag macros' address pins, the select
       among them, has at least +250.6 ps placed at SS; bench run workload
       gives a load hit latency of 10 cycles
   * - B4
     - A single-port macro with no byte mask, writing through to the fabric,
       cannot carry store hits at 64 bytes per cycle.
     - serious
     - The 64 bytes per cycle of the requirements apply to load hits. The
       specification states that store streams are bounded by write-through, and
       full-slice stores skip the read.
     - bench run workload gives 64 bytes and 4 elements per cycle from a phase
       of load hits; a store-stream figure is not printed yet
   * - B5
     - At a ``REQ_DEPTH`` of 24, a bank outline of 10,000 um2 starts at 63%
       utilization.
     - moderate
     - The outline is drawn after the first synthesis has set ``REQ_DEPTH``.
     - runs r01 and r02: ``REQ_DEPTH`` 9 from the first synthesis, then a
       bank of 74.736 x 125.28 um at 56.3%
   * - S1
     - A bank's queue holds load P, which misses, then store S to the uncached
       line X, then load L of the same bytes of X. L passes S before S has
       merged and returns the bytes of X without S.
     - critical
     - A load waits while an older store to the same slice in its bank has not
       merged, and for a store miss also until that store has drained. A drained
       store holds back the refill read of its line until its B response.
     - protocol model (messages); bench run order (a load behind an older
       store to the same bytes, the store behind a load miss) passes
   * - S2
     - Store hits to all four ways of one set wait behind a load miss to a fifth
       line of that set. Each protects its way, none can drain before the load
       completes, and the refill finds no way to replace, so the unit hangs.
     - critical
     - A store protects its way from its lookup until its drain, and the banks
       report this per set on ``prot_ways``. A refill that finds no free way
       serves its waiting requests without installing the line.
     - protocol model (pipeline); bench run order (store hits to all four ways
       of a set behind a load miss to a fifth line) passes
   * - S3
     - A refill picks as its victim the way that an alias match is about to
       retag, and the retag then renames the newly filled line.
     - critical
     - The alias check sees the tags as they will be after every scheduled
       broadcast, and a matched way is held against victim choice until its
       retag is written.
     - protocol model (messages); bench run order (a synonym load while a
       refill of another line of the set is in flight) passes
   * - S4
     - A miss that merges into an entry just before the refill broadcast receives
       its entry number after the broadcast has passed, and is not woken.
     - critical
     - An entry closes to merges at least ``MISS_ACK_LATENCY + 1`` cycles before
       its broadcast, so each attached request holds its entry number in time.
     - protocol model (pipeline); bench run order (a second miss merging at
       every distance from 0 to 15 cycles before the refill) passes
   * - S5
     - With a separate ARID per entry, the fabric may interleave the beats of two
       read bursts, and the single refill line register would mix two lines.
     - critical
     - Every refill read uses one ARID, and the entry numbers are kept in a FIFO
       in AR order.
     - protocol model (messages); the bench's memory model fails any AR with an
       ID other than 0 and any R stream out of AR order, in every run

The reviewers also noted that the peak-power phase cannot deliver 64 bytes per
cycle, because the refills take a slot in each bank every second cycle. The
throughput figures are therefore taken from a phase of hits alone.
