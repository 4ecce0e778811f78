Pin access at the 128x64 register files
=======================================

The eight balance FIFOs are ``fakeregfile_128x64`` macros. The kit's abstract
has 210 signal pins as 0.024 um squares on M4 at the west edge, and 88
horizontal M4 supply stripes, 0.096 um high, that start 0.048 um from that
edge. The four FIFOs in MY have the same pins at their east edge. Up to
route-10 the router read a copy with the stripes 0.096 um in, and the sign-off,
which reads the kit's abstract, found 88 M4 markers at those pins in whole
sign-off runs 4 and 5. This record classifies those markers and replaces the
router's copy. Route-11 is ``make gds`` with the new copy on the committed
synthesis netlist, and the sign-off runs below are ``--only`` runs on its
layout.

The kit's geometry
------------------

The M4 rules of the technology LEF that apply here are a spacing of 0.024 um
between narrow shapes and 0.072 um to any shape 0.025 um wide or more (every
stripe), a corner spacing of 0.040 um, and an end-of-line spacing of 0.024 um
within 0.040 um. ``scripts/regfile_markers.py`` run with no DEF judges each pin
of the kit's abstract, taken as the end of a wire that leaves the macro,
against every stripe within reach:

.. list-table::
   :header-rows: 1

   * - Place of the pin against a stripe
     - Gap x, y (um)
     - Pins
     - Rules broken
   * - facing the stripe's end
     - 0.024, 0
     - 52
     - spacing (0.024 against 0.072)
   * - beside the stripe's corner, level with its edge
     - 0.024, 0
     - 26
     - spacing, corner
   * - beside the stripe's corner
     - 0.024, 0.024
     - 27
     - spacing, corner (0.034 against 0.040)
   * - beside the stripe's corner
     - 0.024, 0.048
     - 26
     - spacing (0.054)
   * - no stripe within 0.096 um
     -
     - 79
     - none

So 131 of the 210 pins break the wide-metal spacing by the kit's geometry
alone, and 53 of them the corner spacing too. No pin breaks the end-of-line
rule, since its gap equals the rule's 0.024 um.

The sign-off's check does not flag that geometry by itself. On the layout of
whole sign-off run 5, 1,017 routed pins of the eight files stand within one of
these distances of a stripe with metal only on the pin and on the track that
leaves the macro, and none has a marker there.

Classes of the 88 markers
-------------------------

``scripts/regfile_markers.py`` reads the final DEF, the kit's abstract, the
technology LEF and the sign-off's list of routing markers. For each marker it
finds the shape of the signal net that breaks the marker's rule against a stripe
of the supply net at the marker's place, and reports whether that shape lies
within the net's own pin and its outward track (the kit's geometry) or adds
metal beyond them. It exits non-zero on a line that it cannot parse and on a
marker that it cannot place. Without ``--def`` it judges the abstract alone, as
in the table above.

.. code-block:: text

   python3 scripts/regfile_markers.py \
       --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       --macro-lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef \
       --def build/flow/final.def --violations build/signoff/sapele_esm/routing/violations.txt

On the list of whole sign-off run 5 (the layout of route-10):

.. code-block:: text

   added   Corner Spacing: VDD _010617_ u_lane0.u_bfifo[1].u_ram.u_ram gap 0.021 0.024 shape (110.821 87.936 110.867 87.960) via VIA45 stripe (102.536 87.984 110.800 88.080) pin rdata_out[2] (110.824 87.936 110.848 87.960) pin alone: corner, spacing; via VIA45 on the net's own pin reaches 0.003 um past the pin's inner edge
   added   Metal Spacing: VSS net4255 u_lane1.u_bfifo[0].u_ram.u_ram gap 0.061 0.000 shape (94.069 10.368 94.115 10.392) via VIA45 stripe (94.176 10.320 102.440 10.416) pin none pin alone: -; via VIA45 with no pin of the net here, outside the macro
   summary: 88 markers, 0 of the kit's pin and stripe geometry, 88 with metal added by the route, 0 unclassified

.. list-table::
   :header-rows: 1

   * - Signal metal at the marker
     - Markers
     - Spacing
     - Corner
     - End of line
   * - M4 landing of a via on the net's own pin, 0.003 um past the pin's inner
       edge (31 pins)
     - 67
     - 31
     - 18
     - 18
   * - M4 landing or patch of a net with no pin there, in the macro's pin
       column between two groups of pins
     - 7
     - 3
     - 2
     - 2
   * - M4 landing of a via just outside the macro, 0.060 to 0.069 um from a
       stripe's end
     - 14
     - 14
     - 0
     - 0
   * - within the pin and its outward track (the kit's geometry)
     - 0
     -
     -
     -

Every marker is metal that the router put where its copy showed free room.
A via whose M5 track crosses a pin 0.008 um outside the pin's centre has a
0.046 um M4 landing that reaches 0.003 um past the pin, which the copy with the
stripes 0.096 um in allowed. The column in front of the stripes is clear of
the abstract's M4 obstruction, which starts 0.1 um in, so the router also used
it between groups of pins. Outside the macro it kept 0.072 um only from the
stripe ends that it saw.

The check was seen to fail on bad input: a line without its colon, a marker
50 um from any macro, a ``Cut Spacing`` marker, a net missing from the DEF,
and a marker moved to a net that breaks nothing there each gave exit status 1.
A marker written at the gap of a pin whose route stays on the pin was
classified as the kit's geometry.

Fix
---

The flow now gives the router a copy of the kit's abstract with the kit's pins
and stripes and one added M4 obstruction from 0.024 to 0.048 um along the whole
pin edge (the rule ``REGFILE_LEF`` in ``flow/flow.mk``). A via landing or
wire end can then no longer reach past a pin's inner edge, and the router
keeps the wide-metal spacing to the stripe ends where they are. Detailed
routing converged with no violation, and no routed pin of the eight files has
metal beyond its pin and outward track (77 had in route-10). The router
settings are unchanged.

.. code-block:: text

   route: 0 violations after detailed routing
   FAIL  routing      6 of 7 items passed, 431 s
           fail pending/rules/*/M4: nothing fails under the pending row sapele_esm:routing:rules/*/M4: remove the row
   PASS  routing      6 of 6 items passed, 456 s

The only failed item of signoff-routing-1 was the pending row of the 88
markers. With the row removed, signoff-routing-2 passed. ``--only macros,grid`` passed both checks (11 and 7 items) with the
new copy in the layout, and ``--only slack`` passed 54 of 54 items. The
placement and the supply wiring of the final DEF are identical to route-10's.
The clock tree stage and everything after it differ slightly, and a second run
of the whole layout from the same inputs gave identical routes.

.. list-table::
   :header-rows: 1

   * - Result
     - Route-10, stripes 0.096 um in
     - Route-11, obstruction over the gap
   * - Router violations after detailed routing
     - 0
     - 0
   * - Sign-off routing markers
     - 88 (whole sign-off 5)
     - 0 (signoff-routing-1 and 2)
   * - Worst setup, flow, extracted
     - +41.3 ps
     - +66.8 ps
   * - Worst hold, flow, extracted
     - +3.6 ps
     - +2.6 ps
   * - Worst setup, sign-off (``high``, SS)
     - +17.5 ps (whole sign-off 5)
     - +40.0 ps (signoff-slack-6)
   * - Worst hold, sign-off (``shift``, FF)
     - +16.4 ps (whole sign-off 5)
     - +18.2 ps (signoff-slack-6)
   * - Signal wire length, sign-off
     - 321,717 um
     - 321,845 um
   * - Design area, final database
     - 11,834 um2
     - 11,839 um2

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Router's abstract of the 128x64 file
     - Router
     - Sign-off routing markers
   * - route-1
     - the kit's
     - 1,427 violations, stopped in iteration 16
     - not run
   * - route-2 to route-10
     - stripes 0.096 um in
     - 0 violations
     - 68 (whole sign-off 1), 62 (run 3), 88 (runs 4 and 5)
   * - after whole sign-off 4
     - the kit's stripes, pins cut to their outer 0.008 um
     - no legal access point for 524 pins, stopped
     - not run
   * - route-11
     - the kit's pins and stripes, M4 obstruction from 0.024 to 0.048 um
     - 0 violations
     - 0

Why route-1 did not converge with the kit's abstract was not traced further.
The DRC deck, the checks other than routing, macros, grid and slack, and a
whole sign-off have not been run on route-11.
