ECO stage
=========

Each fix used to go into the main stages, so each one placed and routed the
layout again from the tree on. ``make eco`` now repairs the routed database
on the sign-off's parasitics and routes only what it changed. The finish stage
reads its result, so fill, supplies, extraction and GDS follow it.

The stage makes two passes, each in a session of its own because a session
holds one set of constraints:

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads
     - Constraints
     - Repairs
     - Writes
   * - functional
     - ``route.odb``
     - flow constraints
     - slew, capacitance and fanout, setup and hold at both corners
     - ``eco_functional.odb``
   * - shift
     - ``eco_functional.odb``
     - ``constraints/sapele_esm_shift.sdc``
     - hold at both corners
     - ``eco.odb``

Each pass extracts as the finish stage does (record "Extraction against the
sign-off's") and reads the SPEF for the slow and the fast corner. It repairs
only where a corner's worst setup slack is below ``eco_setup_margin``
(20 ps) or its worst hold slack below ``eco_hold_margin`` (10 ps), or where a
limit is broken. A pass with nothing to repair says ``nothing to repair`` and
hands its database on unchanged.

Where it repairs, the pass opens an incremental global route, runs the
repair, and legalizes with every unchanged cell locked, so that only new and
resized cells move. Every net whose pins changed, or that reaches a new,
resized or moved cell, loses its wires. The incremental global route is then
closed and the router routes those nets in detail. Any routing or antenna
violation stops the stage. The database is written before the final
extraction, which drops the router's patches, and the pass reports the slack
of each corner again.

Runs
----

All runs below start from the routed database of ``route-12``, whose stages
up to routing are those of run 5. The margins are those of the row. Slack is
that of the flow constraints, or of ``shift`` for the shift pass, on the
router's extraction.

.. list-table::
   :header-rows: 1

   * - Margins, setup and hold (ps)
     - Pass
     - Before, SS setup, FF hold (ps)
     - Cells added, resized, moved
     - Nets routed again
     - After, SS setup, FF hold (ps)
     - Router violations
   * - 5, 5
     - functional
     - +10.0, +23.2
     - nothing to repair
     -
     - unchanged
     -
   * - 5, 5
     - shift
     - +506.4, +15.2
     - nothing to repair
     -
     - unchanged
     -
   * - 20, 25
     - functional
     - +10.0, +23.2
     - 985, 228, 0
     - 2,490
     - +19.1, +25.4
     - 0
   * - 20, 25
     - shift
     - +506.4, +15.1
     - 1,016, 106, 37
     - 2,289
     - +507.0, +25.3
     - 0
   * - 20, 5 and 20, 10 (``route-12``)
     - functional
     - +10.0, +23.2
     - 1, 42, 0
     - 152
     - +19.9, +23.2
     - 0
   * - 20, 5 and 20, 10 (``route-12``)
     - shift
     - +506.4, +15.2
     - nothing to repair
     -
     - unchanged
     -

With margins of 5 ps the stage found nothing to repair, and the final DEF had
the checksum of run 5's. At 25 ps of hold margin it added about 2,000 hold
buffers for slack that the sign-off does not ask for, so the hold margin was
kept low. A setup margin of 20 ps (about 2% of the ``clk_a`` period) took one
buffer and 42 resized cells. The hold margin was then raised to 10 ps, which
covers the 9.8 ps by which the router's extraction read hold above the
sign-off's on the endpoints of run 5. The stage gave the same result, and the
final DEF the same checksum.

The stage was also run on a copy of the routed database with an M2
obstruction over the whole core, which walls in every pin that the repair
touches. The router left 218,161 violations and the stage stopped with
``the routes of the repaired nets are not clean``.

The sign-off's ``slack`` and ``clocks`` on ``route-12`` are in
the record "Extraction against the sign-off's", section "Correlation".

Not checked
-----------

The sign-off's routing check was not run on ``route-12``, so the 88 markers at
the 128x64 register-file pins were not counted again after the 152 nets were
routed anew. The stage does not check its input: a database that arrives with
faults and needs no repair is handed on as it is.
