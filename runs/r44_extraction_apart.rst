r44: the ECO hold rounds' extraction apart from the database that is written, and a new layout of both levels
==============================================================================================================

r43's top met hold in every mode at every corner and missed setup by 5.7 ps at
SS, but its routing, DRC and LVS failed: its final database had no router
patch (record ``r43_top_regroup.rst``). r44 mends the cause and lays both
levels out again on the RTL of ``8462822``. The machine that held r43's build
folder was replaced before this run, so r43's databases, reports and logs
are gone and the new layout starts from an empty build folder.

The cause and its mend
----------------------

``extract_parasitics`` rewrites every wire of the database in memory: the
router's patches (the ``RECT`` shapes of the wires) are left out and short
segments are merged. The third ECO pass's hold rounds (``vmu_eco_extract`` in
``flow/scripts/eco_route_lib.tcl``) extracted in the session that then wrote
``6_1_fill.odb``, so r43's final database had lost every patch.

Shown on ORFS's ``gcd`` for asap7, routed on this machine with the flow as
installed (``6_final.odb``: 507 patches on 290 nets):

* ``tests/cases/extract_patches/run.sh`` with ``--inline`` (the extraction as
  the hold rounds ran it): 507 patches as read, 0 after the extraction, 0 in
  the database written after it: ``FAIL``.
* The same probe on the mended code (``731cf97``), which writes the database
  to ``6_eco_check.odb``, extracts it in an ``openroad`` session of its own
  and reads back only its SPEF: 507, 507 and 507: ``PASS``. Both ways give
  the same SPEF, but for its date line. Run in the flow's own environment
  (``make run`` on gcd), the child session ran and the parent read its SPEF.
* On the new layout's routed bank (``base/6_final.odb`` below): 46,137
  patches on 18,496 nets as read, after the extraction and in the written
  database: ``PASS`` in 25 s; with ``--inline``, 46,137, 0 and 0: ``FAIL``.
* On a database without wires (gcd's floorplan) and on a missing file the
  probe fails.
* The DEF of gcd's database written after the in-session extraction has
  1,635 lines in its nets section against 6,109 before, no ``RECT`` (507
  before), and none of the router's 36 segments of 10 nm or less.

Every other step that extracts was read: the flow's final report writes its
database, DEF and netlist before it extracts, ``hold_endpoints.tcl`` reads a
SPEF and writes no database, and ``views.tcl`` writes no database or GDS;
it now writes the top's abstract LEF before its extraction.

The hold round's log said that it removed the wires of 0 nets at the pins of
the buffer that it added and of 0 further nets whose pins changed. Traced on
gcd (its routed database, the round's own procedures, ``repair_timing -hold
-hold_margin 150`` inside ``global_route -start_incremental``): the repair
inserted one buffer, and 135 nets that had wires before it had none after
it; no net kept a wire with other pins. So the repair takes the wires off the
nets that it works on itself, and the round's counts find only nets that it
left with wires. The round now also logs the number of nets that its route
lays.

The three LVS wire ends of r43 (3 nm on M2, written ``( x * ) ( x-3 * 0 )``
in the DEF, on nets that the pass's gcell cut had unrouted and the router had
laid again) could not be traced further: r43's database is gone, and gcd's
rewritten wires show no such segment. They lay on wires that the extraction
had rewritten; the new layout's LVS shows whether they come back.

New layout
----------

A clone of the project at ``a8f37a8`` (``build/`` on the machine's cache,
empty) ran ``make bank-eco bank-abstract NUM_CORES=14`` from 02:23 UTC on
2026-12-31, then ``make top-eco NUM_CORES=14``. The commits made beside it
touch the ECO stage's scripts and the views script, which it reads when it
reaches them, and no input of the stages before.

* The bank (``make bank-eco bank-abstract``) ended at 04:11 UTC, in 1 h 48 min.
  Its whole sign-off run (``signoff run signoff/vmu_bank.toml -j 2``, under
  ``nice`` beside the top's flow and a clean-clone CI run, without
  ``--record``), from 04:21 to 05:29 UTC, ends in ``SIGNOFF PASS`` (28 checks)
  with r42's figures: setup +6.0 ps at SS, hold +7.3 ps at FF, 23,316 cells
  after synthesis, 3,866.5 um2 of cells, 199,830 um of wire.
* The top: placement took 28 min and the tree 28 min (with the CI run beside
  it). Global routing and its repair (39 min, to 05:52 UTC) gave r42's and
  r43's figures: hold -94.2 ps before its repair (786 endpoints, 841 buffers,
  13 more with ``test_mode`` at 1) and +10.0 ps after it, setup -43.5 ps.
* Detailed routing (80.7 min, to 07:22 UTC) ended with 0 violations after 7
  iterations, with r43's count after each (25,710, 4,804, 3,493, 155, 12, 1
  and 0), and the flow's final report of the routed top (variant ``base``)
  gives r43's setup -128.1 ps at SS and TNS -22,226 ps: from the same global
  route, this time the router repeated r43's route.
* The first ECO pass started at 07:24 UTC. It was stopped when the work on
  the machine stopped, at about 08:25 UTC, in its route (1,922 nets). The bank's
  results and the top's routed database (``base/6_final.odb``) are on the
  machine's cache; in a new checkout, ``scripts/flow/stamp_sources.py`` and
  then ``make top-eco NUM_CORES=14`` go on from them. The second and third
  passes, the whole sign-off run of the top and the own checks have not run,
  so r44 has no figure of the mended layout.

.. image:: pictures/r44_top_grt.png
   :width: 100%

The top after global routing and its repair (``base/5_1_grt.odb``), with the
placement density over the cells.
