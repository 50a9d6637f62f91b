Kit-update ECO
==============

The kit update arrives after the first full sign-off of both levels. It bans every SLVT
flip-flop, latch and clock gate and the smallest drive of each XOR, XNOR, AOI and OAI family, and
raises the per-unit wire capacitance by 10% on M1 to M3 and 6% on M4 to M7, in the estimation RC
and in the extraction rules alike. The design takes it as an ECO on the signed-off routed
database of each level, the tile first and then the engine, so the tile stays a single master
and the outlines, macros and pins of both levels stay where they are.

The RTL, the constraints and the layout scripts of the signed-off design are not changed for the
ECO, so ``make`` still rebuilds the database that the ECO starts from. The kit update changes
only cells and wires, so it needs no change to the RTL or the testbenches. A later ECO that did
would keep that change as a patch in this folder, which ``make`` applies to a copy of the
sources.

How the ECO works
-----------------

``flow/eco.tcl`` reads the level's routed database, the updated Liberty at SS and FF and the
raised estimation RC. It then works in rounds:

#. Round 0 swaps every banned instance for its replacement from the kit's
   ``replacements.txt`` (an SLVT sequential cell for its LVT twin, a smallest drive for the next
   drive up), legalizes the swapped cells, routes their nets again, fills the rows, extracts
   with the raised rules and times both corners.
#. Each later round writes the worst paths to ``eco_roundN.rpt``, repairs slew, capacitance
   and fanout, pads hold to its margin, repairs setup without taking hold cells out, and then
   mends only the hold ends that setup repair took below zero, at SS and FF on the last
   extraction. It legalizes only the new and resized cells, and routes, fills, extracts and
   times as in round 0. Hold goes first because on the tile's port paths setup and hold lie in
   a narrow window, and hold cells added after setup repair cost more setup than it had won.

During legalization every unchanged cell is locked, and a cell that repair moved without
resizing goes back to its place first. New and wider cells keep one free site on each side,
because a wider cell that abuts a scan flip-flop can leave the router no way into the
flip-flop's pins. Only the wires of nets whose pins changed or moved are removed before the
incremental global and detailed routes.

Repair swaps no pins and rebuilds no logic, so the layout differs from its start by sizes and
buffers alone. The hold margin stays above zero, so that the new wires of the next round do not
take hold below zero.

A round is weighed by its negative setup and hold slack, its slew, capacitance and fanout
violations and its router violations. The run stops when a round meets everything, when a round
does not improve on the best one, or after ``ECO_ROUNDS`` repair rounds. The best round becomes
the level's final layout. The run fails if a banned instance remains.

========================  ====================  ======================================
Setting                   Value                 Meaning
========================  ====================  ======================================
``ECO_ROUNDS``            4                     repair rounds after the swap
``ECO_SETUP_MARGIN``      10 ps                 setup slack that repair aims for
``ECO_HOLD_MARGIN``       5 ps (engine 12 ps)   hold slack that repair aims for
========================  ====================  ======================================

Running it
----------

The ECO reads the updated kit from ``build/kit``, which ``make kit-update`` writes, and each
level's pre-ECO database from ``build/LEVEL``. Run the tile first, since the engine reads the
tile's new views::

    make kit-update
    make eco-tile
    make eco-engine

Each target reruns only when the content of its inputs changes. The outputs are:

=======================================  ==========================================================
File                                     Content
=======================================  ==========================================================
``build/LEVEL_eco/final.odb``            routed database after the ECO
``build/LEVEL_eco/final.def``            the same layout as DEF, the input of the GDS merge
``build/LEVEL_eco/final.v``              netlist
``build/LEVEL_eco/final.spef``           parasitics extracted with the raised rules
``build/LEVEL_eco/final.gds``            merged GDS
``build/LEVEL_eco/eco_rounds.rpt``       slack, violations and changes of every round
``build/LEVEL_eco/LEVEL.patch``          the ECO patch
``build/LEVEL_eco/synth.v``              synthesized netlist with each banned cell renamed to its
                                         replacement, for the equivalence check
``build/nlb_tile_eco/nlb_tile.lef``      tile abstract for the engine
``build/nlb_tile_eco/nlb_tile_*.lib``    tile timing views at SS, TT and FF, one corner a run
=======================================  ==========================================================

The tile's views are written from the constraints without the port drivers, as for the
pre-ECO tile.

The patch
---------

``nlb_tile.patch`` and ``nlb_engine.patch`` list, sorted by name, each banned instance with its
old and new cell, each cell resized, added, removed or moved, and each net that was routed
again, with a summary of the counts at the top. Fill and decap cells are counted only.
``flow/eco_patch.py`` writes them from the level's final DEF before and after the ECO. After a
new ECO run, copy the patches here with::

    make eco-patches

Sign-off compares the committed patches with the ones just built (the ``rebuilt`` check).

``release-1.0/`` keeps the patches of the same ECO on the layouts of release 1.0, which the
layouts of today's RTL no longer match. They are what ``make eco-patches`` writes at commit
cfa5de0, and no target or check reads them.

Sign-off
--------

``signoff/nlb_tile_eco.toml`` and ``signoff/nlb_engine_eco.toml`` include each level's locked
limits unchanged and name the ECO's files, the updated Liberty and the raised extraction rules
at SS, TT and FF. Their ``[frozen]`` table compares the ECO's layout with the pre-ECO one and
keeps the outline, the pins, the pin order, the clock tree and the placement. Logic cells and
registers, which the ECO widens or resizes, may move to legal sites nearby, so their names are
listed as exceptions. Each exception must match a change of the last run, so check the list
against the patch after a new run. Macros, taps and row ends keep their places.

The frozen logic check is not used, because the start's banned cells have no function in the
updated Liberty and every swap would read as a removal. The equivalence check compares the
final netlist with the synthesized netlist in replacement cells instead, and each replacement
has the same pins and function as its banned cell.

Run the tile's configuration before the engine's, because the engine's level check reads the
tile's report::

    signoff run signoff/nlb_tile_eco.toml
    signoff run signoff/nlb_engine_eco.toml

The configurations name the build folder by the variable ``build``. To judge a build kept
elsewhere, add ``-D build=FOLDER``.
