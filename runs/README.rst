Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner. Placement figures use ideal clocks and estimated wires, and
the register files have a typical view only, so every figure that rests on
them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 46,936 cells
     - detailed placement
     - -167.7
     - -167.7
     - +13.1
     - not routed
     - not routed
     -
     - First placement of the full netlist
   * - place-2
     - 46,936 cells
     - detailed placement
     - +14.0
     - 0
     - +13.1
     - not routed
     - not routed
     -
     - First placement of the full netlist
   * - place-3
     - 47,489 cells
     - detailed placement
     - +30.5
     - 0
     - +7.3
     - not routed
     - not routed
     - 10,730
     - First placement of the full netlist
   * - cts-trial-3
     - 47,489 cells
     - core clock tree on place-3, latency 308.3 ps
     -
     -
     -
     - not routed
     - not routed
     -
     - Clock tree trial
