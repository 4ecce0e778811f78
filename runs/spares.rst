Spare cells in the base
=======================

The base of release 1.2 is the RTL of release 1.1 laid out again with spare
groups (floorplan, Spare cells). ``flow/spares.tcl`` places them after global
placement, and the rest of the flow is that of release 1.1 with the spares
kept off the chains, the trees and repair. The layout was built by ``make
gds`` at 8 threads in the working tree of commit 14dbac9 and signed off there
(``signoff run signoff/sapele_esm.toml``, SIGNOFF PASS, 29 checks passed, the
record of release 1.1 compared, 16 of 16 within 2%). Its final DEF has
SHA-256 ``2ea670911e7b23497e52bf1b803f7a43528f7dc6cd7cff37af9ecac247fb27c9``,
which ``eco/base_def.sha256`` records.

Placing the groups
------------------

A first version snapped every point of the 20 um grid that fell on a macro to
the nearest free site and counted columns and rows by rounding up. It placed
77 groups, 166 um2, with groups squeezed beside every macro. Points on a
macro or its halo are now dropped, the grid takes 9 by 6 points, and a group
goes only to a register that is left beyond 15 um. The threshold for the
finer grid near the control blocks was tried at 4, 8, 12 and 16 registers
within 5 um of a point, which gave 13, 8, 7 and 6 groups there; 12 keeps
groups at the APB registers and the two control blocks and none inside the
lanes.

.. code-block:: text

   spares: 58 groups (46 on the 20 um grid, 7 near the control blocks, 5 for reach), 1044 cells, 125.2 um2
   PASS utilization: 48.48 % of a 21787.0 um2 core, 125.2 um2 of it spare cells (target 48.0 +- 1.0)
   PASS scan_chains: 16 chains of 649 to 650 flops, 10385 flops in all; spare flops: 0 on the chains, 116 off them
   reach to the nearest group: 14.8 um (u_lane1.u_ssm.queue[13][17]$_DFFE_PP_)
   reach to the nearest free spare flop: 14.4 um (u_lane1.u_ssm.queue[13][12]$_DFFE_PP_)

The legalizer moved the spares with the other cells. The detailed placement
reported no overlap, and the sign-off's ``placement`` and ``structure`` checks
passed with the spares' open outputs and tied inputs and no entry for them.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 10)
     - Base of release 1.2
   * - Setup, ``high`` at SS
     - +78.6 ps
     - +76.6 ps
   * - Hold, every mode at FF
     - +8.4 ps
     - +8.7 ps
   * - Cell area (sign-off)
     - 8,267.2 um2
     - 8,387.9 um2, 125.2 um2 of it spares
   * - Standard cells
     - 52,870
     - 53,844, 1,044 of them spares
   * - Hold cells
     - 1,087 (2.1%)
     - 1,075 (2.0%)
   * - SLVT share
     - 3.06%
     - 2.78%
   * - Starting utilization
     - 47.91%
     - 48.48% with the spares
   * - Static drop, VDD / VSS
     - 1.22% / 1.88%
     - 1.22% / 1.88%
   * - Power, workload
     - 90.52 mW
     - 90.57 mW
   * - Core insertion at SS, skew
     - 259.3 to 293.9 ps, 34.6 ps
     - 258.9 to 292.9 ps, 34.0 ps
   * - DRC and routing markers
     - 0 and 0
     - 0 and 0

The spare flops with their clocks on a tie cell first stopped the project's
clock report, which counted 116 register clock pins that no clock reached.
The report now counts a spare flop whose clock pin is on its group's low tie
apart, and still fails on any other register without a clock. The power split
and the chain checks count the spares apart in the same way.

Not run on this layout: ``make handoff`` (the hand-off views come from the
changed layout) and ``make power-groups``.
