Static drop and hold in shift
=============================

The third whole sign-off run left two layout items open: a static drop of
74.9% on VDD and 42.4% on VSS at the balance FIFOs, and output hold at the APB
port in ``shift``. Both were worked on the layout alone, with the sign-off's
``ir``, ``slack``, ``drc``, ``routing``, ``grid`` and ``lvs`` checks run one
group at a time, each into an output folder of its own.

Static drop
-----------

The rebuilt layout of commit 3660667 gave the same picture as run 3:

.. code-block:: text

   fail drop/VDD: 76.067 % (at most 3), 532 mV at u_lane1.u_bfifo[2].u_ram.u_ram (130.18, 18.048)
   fail drop/VSS: 43.087 % (at most 3), 302 mV at u_lane1.u_bfifo[3].u_ram.u_ram (138.54, 17.664)

The check's current map (``ir/VDD.current.csv``) showed where the current
went. One M9 strap next to that balance FIFO carried 11 mA over 61 um, and
each of the FIFO's M4 stripes that reached the grid carried about 2 mA
through one stack. The M9 straps that no bump covers had no horizontal layer
above the rows to feed them, only the M1 and M2 rails, so the register files'
current travelled to the bumps along single M9 straps. The register files
also draw more than planned in the sign-off: it takes their power from the
Liberty views, 6.2 mW for a 128x64 file, and its macro power came to 72.6 mW
of the 96.0 mW total.

An M8 strap across the rows had been left out because the via stacks from
the rails to M9 pass M8, so an M8 strap would cut off the rails of the other
net under it. The grid now ends the rail stacks on vertical M7 straps under
the M9 straps, where the stacks' M7 landings stood before, and M8 straps
cross the whole core between M7 and M9. Over each register file two pairs of
M5 straps cross all of its M4 stripes and reach the M8 straps by stacks.

The first try (``route-8``) put 11 M6 markers (``M6.W.2``, the 0.64 um height
limit of M6) into the sampled DRC windows, at the stacks from the M5 straps to
the 1.6 um M8 straps. Those stacks now have at most four rows of cuts
(``route-9``). The M8 straps then went from 1.6 um at 6.0 um to 0.96 um at
3.0 um, which gives more stacks over each macro and a lower sheet resistance
across the rows (``route-10``), and each bump feeds its straps at points 2 um
apart along its 16 um pad instead of at one point.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Sign-off ``ir``
     - ``make power``
     - Sign-off ``drc``
   * - signoff-ir-0 on the rebuilt run-3 layout
     - M8 over the macros only
     - 76.07% VDD, 43.09% VSS
     - not run
     - 27 M7 markers in run 3
   * - route-8
     - M7 and M8 across the core, M5 over the macros, M8 1.6 um at 6.0 um
     - 2.31% VDD, 2.75% VSS
     - not run with these feed points
     - 11 M6 markers in 50 windows
   * - route-9
     - as route-8, stacks from M5 at most four rows
     - not run
     - 3.55 mV VDD, 5.25 mV VSS
     - pass
   * - route-10
     - as route-9, M8 0.96 um at 3.0 um, feed points 2 um apart
     - whole sign-off run 4
     - 3.39 mV VDD, 4.46 mV VSS
     - pass; ``grid`` and ``lvs`` pass

``make power`` runs at the timer's default activity with the register files at
their stated power, so its figures are far below the sign-off's, which runs
the workload with the Liberty power of the register files. Setup on extracted
wires stayed between +41 and +64 ps over these runs.

Hold in shift
-------------

Shift times every port from the mean scan clock arrival, which the core tree
sets at about 243 ps, while the APB and link port registers sit on the pclk
and link trees of about 90 to 100 ps. The flow repaired hold under the flow
constraints, in which those registers are on their functional clocks, so the
outputs stayed early in shift. Under the shift constraints on the placed
database, before any repair, 163 endpoints fell below the 25 ps margin:

.. code-block:: text

   -35.2 ps  apb_prdata (32 bits)      -15.0 ps  dsi1_data (62 bits)
   -33.7 ps  apb_pslverr               -13.2 ps  dsi0_data (64 bits)
   -10.1 ps  dsi1_last                  -8.7 ps  dsi0_last
    -5.6 ps  dsi1_valid                 -4.9 ps  apb_irq

A new stage after the clock trees reads the shift constraints and repairs hold
at the flow's margin of 25 ps. A margin of 30 ps was tried first, and took
4,863 buffers, since it pulled every scan path, which the flow repairs to
25 ps, up to 30 ps. At 25 ps the stage adds 922 to 1,036 buffers and leaves
the scan paths alone. On ``route-8`` the sign-off's slack check passed in every
mode and corner:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        54 of 55 items passed
         fail pending/output_hold/shift/FF: nothing fails under the pending row
   figures: period_ns=0.8889 setup_slack_ns=0.039554 hold_slack_ns=0.016532

The only failure was the stale open row, which is now removed.
