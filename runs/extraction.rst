Extraction against the sign-off's
=================================

On the layout of whole sign-off run 5 (commit d0b86c5), the flow's routed
figures were far faster than the sign-off's. The flow put the mean arrival of
``clk_a`` at the registers in ``high`` at 186.3 ps at the slow corner, and the
sign-off at 254.7 ps. The flow's setup slack was +41.3 ps, the sign-off's
+17.5 ps. Repair on the flow's view gave margin away, and the insertion that
the neighbours balance to must be the sign-off's. The flow rebuilds that
layout byte for byte (the same ``final.def`` checksum), so both extractions
below are of one database.

Cause
-----

The sign-off extracts in OpenROAD with the platform's ``rcx_patterns.rules``
and these cut resistances, set on the technology before the extraction:

.. list-table::
   :header-rows: 1

   * - Cuts
     - Resistance (ohm a cut)
   * - V1, V2, V3
     - 17.2
   * - V4, V5
     - 11.8
   * - V6, V7
     - 8.2
   * - V8, V9
     - 6.3

ASAP7 has one set of rules, so the slow, typical and fast SPEF of run 5 are
the same file (one checksum) and no corner is scaled. The platform's
``setRC.tcl`` already gives the flow's database the same values for V1 to V8
and none for V9, which joins the M8 and M9 straps only. No signal or clock
wire lies above M7, so neither V9 nor the M8 and M9 layer values touch the
timing. OpenROAD with the same cut resistances on the DEF of run 5 gave the
sign-off's SPEF again, equal in every net.

The difference lies in the timer. The router's extraction reaches its timer
only through a SPEF (``write_spef``, then ``read_spef``). The flow extracted
and never read the result back, so the finish stage, ``make signoff-clocks``
and ``make power`` timed the routed layout with pin loads and no wire at all.
A session on the final database with no extraction gave the flow's figures to
0.1 ps (mean 186.3 ps, latest 213.0 ps, setup +41.3 ps).

The two extractions of the same layout still differ a little. The router's
SPEF holds 11.8% more capacitance over the 64,800 nets (55.8 pF against
49.9 pF, 17% more on the median net), of which more is grounded and less is
coupling, and 2.1% less resistance on the median net. The extraction options
``-cc_model``, ``-context_depth`` and ``-coupling_threshold`` changed the
total by at most 7%, the most with a context of one layer, which the sign-off
does not use, so the flow keeps the defaults as the sign-off does. Read into the flow's timer,
the sign-off's SPEF gives the sign-off's mean ``clk_a`` arrival within 0.1 ps
and its hold slack exactly. Against the sign-off's SPEF in the same timer, the
router's extraction of run 5 reads the setup slack of the 4,169 most
critical endpoints in ``high`` at the slow corner 6.8 ps lower on the median (20.0 ps
lower to 3.4 ps higher), and their hold slack 1.2 ps higher (1.2 ps lower to
9.8 ps higher).

Fix
---

Every extraction of the flow now sets the cut resistances of the table
(``cut_resistances`` in ``flow/settings.tcl``, V9 included), extracts with the
platform's rules, writes the SPEF and reads it back. That is the finish stage
(``build/flow/final.spef``), ``make power``, ``make clock-report`` with
``CLOCK_PARASITICS=extract`` and the hand-off SPEF. The new ECO stage extracts
in the same way (record "ECO stage").

The estimates before routing were compared with the extraction on the final
database of run 5, in ``high`` at the slow corner. Placement estimates, with
the trunk layer for clock wires as the clock tree stage sets it, put the mean
``clk_a`` arrival at 260.1 ps and the latest at 291.4 ps, with a setup slack of
+2.9 ps. Estimates on a fresh global route gave 260.6 ps, 293.5 ps and +9.8 ps.
The extraction gave 254.0 ps, 285.3 ps and +10.0 ps. The estimates put the
clock 6 to 8 ps later than the extraction and read setup no better than it
does, which keeps repair before routing on the safe side, so they are left as
they are.

``make power`` now sees the wire loads in its switching power and the V9
cuts in its grid. On ``route-12`` it gives a static drop of 3.57 mV on VDD and
4.62 mV on VSS, against 3.39 mV and 4.46 mV on ``route-10`` without either.

Correlation
-----------

The flow's figures come from a timer session of one mode and one corner on
the final database, with that mode's constraints and the flow's extraction
(before the change, none). Means are taken over the registers as the
constraints compute them for the port budgets. The sign-off's slack and mean
arrivals are its own figures, and its latest arrivals come from its SPEF read
into the same session as the flow's. The layout is that of
run 5 before the change and that of ``route-12`` after it (the ECO stage
resized 42 cells and added one, as the record "ECO stage" tells). After the change the
sign-off figures are from ``signoff run signoff/sapele_esm.toml --only
slack,clocks`` on ``route-12`` (``signoff-slack-7``).

Clock arrival at the registers, mean and latest, in ps. Each domain is taken
in the mode that runs it from its own source: ``clk_a``, ``lnk_a`` and
``pclk`` in ``high``, ``clk_b`` and ``lnk_b`` in ``low``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flow before
     - Sign-off, run 5
     - Flow after
     - Sign-off after
   * - ``clk_a``
     - SS
     - 186.3, 213.0
     - 254.7, 286.0
     - 253.9, 285.3
     - 254.7, 286.0
   * - ``clk_b``
     - SS
     - 186.8, 213.4
     - 254.6, 285.9
     - 253.4, 284.6
     - 254.6, 285.8
   * - ``lnk_a``
     - SS
     - 94.9, 106.4
     - 136.2, 150.0
     - 137.5, 151.8
     - 136.2, 150.0
   * - ``lnk_b``
     - SS
     - 95.0, 106.8
     - 136.2, 150.1
     - 137.1, 151.4
     - 136.2, 150.1
   * - ``pclk``
     - SS
     - 85.2, 94.9
     - 132.5, 144.4
     - 132.5, 144.7
     - 132.5, 144.4
   * - ``clk_a``
     - FF
     - 119.2, 135.3
     - 163.1, 182.8
     - 162.2, 182.2
     - 163.0, 182.8
   * - ``clk_b``
     - FF
     - 119.7, 135.7
     - 163.2, 182.9
     - 162.1, 182.0
     - 163.2, 182.9
   * - ``lnk_a``
     - FF
     - 58.8, 65.1
     - 83.4, 91.9
     - 83.9, 92.5
     - 83.4, 91.9
   * - ``lnk_b``
     - FF
     - 58.9, 65.4
     - 83.5, 92.1
     - 83.8, 92.4
     - 83.5, 92.1
   * - ``pclk``
     - FF
     - 53.0, 58.5
     - 81.1, 88.7
     - 80.9, 88.5
     - 81.1, 88.7

Worst setup and hold slack, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flow before
     - Sign-off, run 5
     - Flow after
     - Sign-off after
   * - ``high``
     - SS
     - +41.3, +19.1
     - +17.5, +56.5
     - +16.2, +57.8
     - +26.6, +56.5
   * - ``high``
     - FF
     - +249.6, +3.6
     - +227.3, +22.5
     - +223.8, +23.2
     - +227.3, +22.5
   * - ``low``
     - SS
     - +520.1, +19.4
     - +456.8, +56.5
     - +441.5, +57.8
     - +456.8, +56.5
   * - ``low``
     - FF
     - +708.4, +3.8
     - +635.7, +22.5
     - +629.0, +23.2
     - +635.7, +22.5
   * - ``shift``
     - SS
     - +607.4, -0.6
     - +514.6, +56.5
     - +506.4, +57.8
     - +514.6, +56.5
   * - ``shift``
     - FF
     - +708.4, -25.3
     - +669.3, +16.4
     - +665.9, +15.2
     - +669.3, +16.4

The ECO stage took the sign-off's setup slack in ``high`` from +17.5 to
+26.6 ps and left hold as it was. The clock arrivals of the flow now lie
within 2 ps of the sign-off's, and its hold within 1.3 ps. Its setup reads
lower than the sign-off's, by 10.4 ps in ``high`` and 15.3 ps in ``low`` at
the slow corner. In ``high`` the worst path of the flow's session starts at a
``res`` input (``u_lane0.u_res_in.block_count_q[2]``). The sign-off's SPEF
read into that session gives it +18.2 ps, so 8.4 ps of the gap lie in the
session and not in the extraction. The sign-off times the ports with the
drivers and loads of its own configuration.

``make signoff-clocks`` on ``route-12`` puts the ``clk_a`` registers between
250.0 and 285.3 ps in ``high`` at the slow corner, a skew of 35.3 ps, the link
registers between 142.7 and 151.8 ps and the APB registers between 138.6 and
144.7 ps. Every domain stays under the 350 ps insertion limit and the 80 ps
skew limit.

Not checked
-----------

The routing, DRC and IR checks of the sign-off were not run on ``route-12``.
The typical corner was not compared. The endpoint comparison covers ``high``
at the slow corner only.
