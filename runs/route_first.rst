First routing of the full netlist
=================================

The netlist of 48,091 cells went from the placed design through the clock
trees, setup and hold repair, global and detailed routing, fill and the final
database, first with the register files' own abstracts and then with a copy of
the 128x64 abstract. ``make finish gds`` builds these stages from
``build/flow/place.odb``. Slack figures in this record are those of the flow
constraints with both corners loaded, on estimated wires up to global routing
and on extracted wires in the final database.

Pin access at the register files
--------------------------------

The first detailed route did not converge. After the first iterations the
count stayed near 1,400, almost all of it on M4:

.. code-block:: text

   Viol/Layer          M4     V4     M5     V5     M6     V6
   Cut Spacing          0     63      0     14      0      2
   Metal Spacing     1219      0      8      0      4      0
   NS Metal           101      0      0      0      0      0
   Short                0      0      2      0     14      0

The run was stopped in its 16th iteration with 1,427 violations. A short route
of two iterations wrote the places of the violations. The M4 spacing and
end-of-line markers lay at x = 94, 110, 126 and 142 um, which are the pin edges
of the eight balance FIFOs, between a signal wire entering a pin and the
``VDD`` or ``VSS`` stripe of the same macro. None lay at the two output FIFOs.

The abstracts differ there. Both macros have their signal pins as 0.024 um
squares on M4 at the left edge. The supply stripes of the 64x64 file start
0.096 um from that edge, and those of the 128x64 file start 0.048 um from it,
so that a wire ending on a pin next to a stripe falls inside the M4
end-of-line keep-out (0.025 um) and corner spacing (0.040 um) of the stripe's
end. No route to those pins can be clean.

The flow now reads a copy of the 128x64 abstract, written by
``flow/flow.mk`` into ``build/flow/``, with the 88 stripe rectangles starting
0.096 um from the pin edge and ending 0.096 um from the far edge, as in the
64x64 file. Pins, obstructions and size are unchanged. The sign-off
configuration has to name the same copy for that macro.

The sign-off kept the kit's abstract and found markers at those pins. Route-11
replaced this copy with one that keeps the kit's stripes and obstructs the gap
in front of the pins (the record of the pin access at the 128x64 register
files).

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract of the 128x64 file
     - Violations after detailed routing
   * - route-1
     - the platform's
     - 1,427, stopped in iteration 16
   * - route-2
     - copy with stripes 0.096 um in
     - 0, from iteration 6 on

Global routing
--------------

Global routing keeps the platform's adjustment of 0.25 on M2 to M7. It ends
with 30 gcell edges one track over the adjusted capacity, scattered over the
core, each with free tracks left, and no edge over its full capacity. The
tightest area is at the west pin edge of lane 0's first balance FIFO, at 97%
of what detailed routing can fill. Lowering the adjustment to 0.10 still left
9 such edges, so the excess is local pin density and not the adjustment.
Detailed routing cleared all of it.

Hold into the register files
----------------------------

With a hold margin of 10 ps in repair, the extracted database missed hold at
the fast corner by 10.9 ps, on data inputs of the balance FIFOs:

.. code-block:: text

   u_lane1.u_bfifo[0].u_ram.u_ram/wdata_in[1] (fakeregfile_128x64)  176.87  165.96  -10.92 (VIOLATED)

A margin of 25 ps left -8.5 ps at the same pins, because repair on estimated
wires saw these ends 34 ps better than extraction. The flow now adds a hold
uncertainty of 50 ps on the register files' clock pins in its own sessions
(``flow/memory_hold.tcl``), 40 ps over the constraints' 10 ps, so that repair
keeps that much more in hand there. The constraints themselves are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair
     - Setup, extracted (ps)
     - Hold, extracted (ps)
   * - route-2
     - margin 10 ps
     - +68.8
     - -10.9
   * - route-3
     - margin 25 ps
     - +53.9
     - -8.5
   * - route-4
     - margin 25 ps, 50 ps uncertainty at the register files
     - +64.3
     - +5.5

Route-4 also puts a buffer on every data port ahead of the clock tree, after
the first sign-off run (see the record of that run).
