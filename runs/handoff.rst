Hand-off views read back
========================

The hand-off views were first written and read back on the layout of commit
2b883d7 (Hand-off). For the read-back's differences, ``make handoff`` was run
again on the layout of commit 3ab444b, whose stage stamps matched the sources,
so that only the GDS was written again, and ``make handoff-check`` read every
view back before and after the changes of this record. The views were written
once more after a comment in the view session changed, and the check gave the
same figures to 0.1 ps.

Hand-off
--------

The netlist now leaves out the taps and fillers, the parasitics are written
for each of the sign-off's corners, and each mode's constraints are written
once, by the slow corner's session. Before, every corner's session wrote the
same constraint file in turn, so the last session, or two at once under
``make -j``, decided it. The timing sessions now read the parasitics before
the constraints and again after them. The port budgets take the mean clock
arrival while the constraints are read, and before they took it on a design
without wires (the APB reference pin moved from ``u_regs.busy_q`` to
``u_regs.commit_words_q[10]``).

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - Netlist
     - 21.6 MB, 335,007 tap and filler instances
     - 8.3 MB, none
   * - Parasitics
     - one file
     - ``_slow``, ``_typical``, ``_fast``, the same values, since the kit's
       rules hold one model
   * - Constraints
     - written by all three corners' sessions
     - written by the slow session of each mode
   * - Clock insertion, core, ``high``, SS, extracted
     - 182.2 to 213.0 ps, skew 30.8 ps
     - 250.0 to 285.3 ps, skew 35.3 ps

The last row is ``make signoff-clocks``. The layout tool hands an extraction
to the timer only through a parasitics file, so the report's extraction had
never reached its timer, and its figures were those of a design without
wires. The report now writes and reads the file, and the new figures lie
close to the sign-off's mean ``clk_a`` arrival of 254.7 ps (whole sign-off
run 4). The stage scripts extract the same way and have not been changed
here.

Read-back
---------

Each view is read once in a fresh session: the abstract with the technology
LEF in OpenROAD, the GDS in KLayout, each of the nine timing views in OpenSTA
through a wrapper that instantiates the block, and the netlist in OpenSTA
with each corner's parasitics and the cells of that corner, in each mode.
Both timing sessions read the mode's hand-off constraints with the reference
pins taken out, because a timing view has no inner pins. The netlist session
looks the reference pins up instead. The wrapper's copy leaves out the lines
that name inner cells, pins or nets (31 in ``high``), and the four derates on
the register files' Liberty cells, which the wrapper does not have. The check
compares the worst setup and hold slack through every port, with a tolerance
of 5.0 ps.

Before this record, the check failed in every mode and corner on three kinds
of difference. Each had a cause in the read-back itself.

Derates on the output arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The wrapper's copy of the constraints left out the two design-wide derates, on
the view that the views carry them already. The views carry them only in
their checks. Their delay arcs are written without derates, so that the SoC's
own derates on the instance apply to them once, and a derate without
``-cell_check`` leaves checks alone. With the derates kept in the wrapper, the
output slacks match the netlist's, and the input checks stay as they were,
so nothing counts twice. The view session keeps its derates, and its comment
now says why.

.. code-block:: text

   high, SS, wrapper without / with the 5% derates, view minus netlist (ps)
   res0_ready       setup +29.9 / +2.3    hold +20.3 / -0.1
   dsi0_data[26]    setup +28.6 / +0.0    hold +20.4 / -0.2
   res0_data[5]     setup  -0.0 / -0.0    hold  -0.5 / -0.5

Bounds without clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets, and outside ``shift`` the chain ends, are bounded by ``set_max_delay
-ignore_clock_latency``. A timing view counts the block's clock tree into every
arc and check, from its clock pin, and keeps no separate latency that the
option could leave out. This is a limitation of the Liberty model as
``write_timing_model`` writes it, not a fault of a view. The netlist session
now times these bounds a second time with latency and without uncertainty,
as a view's neighbour does, and the check compares the views with that. The
difference to the bound as the sign-off reads it is printed on its own line
(``known``) and listed under the remaining differences below.

.. code-block:: text

   high, SS, view minus netlist (ps)   latency-free bound   with latency
   core_rst_n setup                    +43.2                -0.0
   scan_in[13] setup                   +215.9               +0.0
   scan_out[1] setup                   -253.0               -0.7

APB registers untimed in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_mode`` at 0 the enable of the APB mux's gate
(``u_pclk_mux.u_gate_a``) is held at 1, and OpenSTA then passes no rising edge
through it. In ``shift`` the same holds for the three scan gates and for the
test enables of the 23 gates of the lanes. The netlist session, and only it,
now sets each clock gate pin that is held at 1 to don't-care
(``set_logic_dc``), where the gate's output is not itself held, and leaves out
the gating check of an enable behind a held test enable. It prints every pin
it opens (1 in ``high`` and ``low``, 26 in ``shift``). The constraints are
unchanged. OpenSTA's ``set_sense -type clock -positive`` on the gate's output
was tried first and changed nothing.

.. list-table::
   :header-rows: 1

   * - Mode, SS
     - Port checks compared, before
     - After
     - Largest difference, before (ps)
     - After (ps)
   * - ``high``
     - 1152, 145 in the view only
     - 1297, none in one only
     - -232.5 (``scan_out[12]``)
     - -10.9 (``dsi0_ready`` hold)
   * - ``low``
     - 1152, 145 in the view only
     - 1297, none in one only
     - -232.9 (``scan_out[12]``)
     - -11.0 (``dsi0_ready`` hold)
   * - ``shift``
     - 7, 1320 in the view only
     - 1327, none in one only
     - +43.2 (``core_rst_n``)
     - +6.6 (``res0_ready`` setup)

Remaining differences
~~~~~~~~~~~~~~~~~~~~~

The check still fails, on seven of the nine mode and corner pairs, and passes
``shift`` at the typical and fast corners:

.. code-block:: text

   FAIL  compare high slow: 1297 port slacks (5 clock ports and 16 unloaded inputs left out),
         largest difference setup -5.8 ps (apb_pwrite), hold -10.9 ps (dsi0_ready), 9 over 5.0 ps: ...
   FAIL  compare high typical: ... 1 over 5.0 ps: dsi0_ready hold -7.3
   FAIL  compare shift slow: ... 10 over 5.0 ps: res0_ready setup +6.6, apb_pstrb[2] hold -6.1, ...
   compare shift typical: 1327 port slacks ..., largest difference setup -4.1 ps (apb_pwrite), hold -4.5 ps (apb_pstrb[0])
   FAIL handoff check, 7 failures

Of 1,297 port checks in ``high`` at SS, 1,282 agree within 1 ps. The rest:

.. list-table::
   :header-rows: 1

   * - Ports
     - View minus netlist, SS / TT / FF (ps)
     - Cause
   * - ``dsi0_ready`` hold
     - -10.9 / -7.3 / -5.2
     - not found
   * - ``apb_pstrb[*]``, ``apb_paddr[3]`` hold
     - down to -6.3 at SS
     - not found
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite`` setup
     - -5.8 at SS
     - not found
   * - ``res0_ready`` setup, ``shift``
     - +6.6 / +2.5 / +1.2
     - not found
   * - resets, latency-free bound
     - +43.2 / +34.8 / +30.6
     - inner clock latency (known)
   * - ``scan_in``, latency-free bound
     - up to +216.6 at SS
     - inner clock latency (known)
   * - ``scan_out``, latency-free bound
     - down to -255.1 at SS
     - inner clock latency (known)

All but one of the unexplained differences leave the view with less slack than
the netlist. The view's ``lnk_a`` tree (a latest clock-tree path of 133.5 ps)
agrees with the netlist's latency of the register that ``dsi0_ready`` holds
against (133.3 ps without derate), so the difference lies in the data paths or
the check values as the layout tool's timer computes them, and was not traced
further. The tolerance was left at 5.0 ps. The known differences matter to
the SoC for the resets and ``scan_in``, where a view reads more slack than
the block has.

OpenSTA's own ``write_timing_model`` was tried on the same netlist,
parasitics and constraints in a scratch session, against the same netlist
figures. Its view read up to 150 ps more hold slack at the outputs and up to
43 ps more setup slack at the APB inputs, so the views stay with the layout
tool.

Check of the check
------------------

``make handoff-check-selftest`` runs the check on a copy of the views with
two faults: ``dsi1_last`` taken out of the ``high`` typical view, and the
delay tables of ``res0_ready`` in the ``high`` slow view made 50 ps later.
The check must fail on both. It did:

.. code-block:: text

   selftest: the check fails a timing view without dsi1_last: FAIL  liberty high typical: 1 ports missing: dsi1_last
   selftest: the check fails res0_ready arcs 50 ps late in the high slow view (4 tables):
     FAIL  compare high slow: ... largest difference setup -50.2 ps (res0_ready), hold +47.4 ps (res0_ready), ...

The latency-counting pass fails the check if a port of a latency-free bound
is missing from its table, and a session that ends with an error or reports
an error fails it too. Neither was provoked here.

Not read or not checked
-----------------------

- The GDS was read for its top cell, layers and pin labels. Its shapes were
  not compared with the abstract, and the register files in it are empty.
- The abstract's obstructions and the supply straps were listed, not judged.
- The constraints were read on the netlist only with the reference pins taken
  out, so the budgets as the neighbours see them were not timed here. The
  sign-off times them.
- The netlist session reports 40 drivers without parasitics (34 on the
  earlier layout, ``CON`` pins of adder cells), and the check does not judge
  that count. Which they are on this layout was not looked at.
- The three parasitic files hold one extraction. A second rules model for
  maximum and minimum RC was not available in the kit.
- The don't-care on the held clock gate pins was checked by the slacks it
  brings back, not against the sign-off's own timing of those registers.

Release run
-----------

``make handoff`` and ``make handoff-check`` ran in the clean clone of release
1.0 (commit 71650dd) after its whole sign-off, so every view was built from
committed files on the release layout. All views were written and read back:
the abstract (macro ``sapele_esm``, class ``BLOCK``, 183.492 x 122.310 um,
688 ports on M4 to M7), the GDS (top cell ``sapele_esm``, 20 layers, labels
for all 688 ports), the netlist (688 port bits, no tap, fill or decap
instances) and every timing view with all 688 ports. The comparison failed in
all nine modes and corners:

.. code-block:: text

   FAIL  compare high slow: 1297 port slacks, largest difference setup -12.1 ps (apb_pwdata[6]),
         hold -15.5 ps (apb_pwrite), 9 over 5.0 ps
   FAIL  compare high typical: ... 3 over 5.0 ps: apb_pwrite hold -13.1, apb_pwdata[6] setup -7.8, ...
   FAIL  compare shift slow: 1327 port slacks, ... hold -15.6 ps (apb_pwrite), 9 over 5.0 ps
   known high slow: core_rst_n +67.0 ps, link_rst_n +39.9 ps, presetn +39.1 ps,
         scan_in +233.4 ps, scan_out -274.7 ps
   FAIL handoff check, 9 failures

The differences moved with the layout: on the layout of commit 3ab444b the
largest were at ``dsi0_ready`` (11.0 ps) and ``res0_ready`` in ``shift``, here
at ``apb_pwrite`` and ``apb_pwdata[6]``. Every difference over 5 ps leaves
the view with less slack than the netlist. The cause was not traced.

Review of release 1.0
---------------------

The figures of this section come from the release layout of commit 71650dd.
The synthesis, layout and hand-off results of the release run above were
copied into a fresh build folder, and the working tree was that of commit
b8bd6de with the changes of this section. The stage stamps matched, so ``make
handoff`` wrote only the nine timing views again. The hand-off constraints
that it wrote are the same as the release run's below their header. ``make
handoff-check`` ran two sessions at a time of two threads each.

Paths through the views
~~~~~~~~~~~~~~~~~~~~~~~

For the worst port of each class the path was listed with the clock expanded
(``report_checks -through`` the port, ``-format full_clock_expanded``, slew,
load and input pins) in three sessions: the view in its wrapper, the netlist
with its parasitics as ``make handoff-check`` reads it, and the layout tool's
session that writes the view. The view's listing holds only the port and one
check value, so the netlist's and the layout tool's listings were aligned
point by point, and the view's value was compared with what the layout
tool's path gives.

None of the suspected causes showed in the listings. The layout tool passes
``pclk`` through the APB gate whose enable the mode holds at 1, and its clock
paths agree with the netlist session's to 0.2 ps, so the don't-care of the
netlist session changes nothing there. The input slew at the port is 0 in
both, since the hand-off constraints name no driving cell, and the output
load is 5 fF in both (8.72 fF with the wire at ``res0_ready``). The clock
slews at the registers and the library setup and hold times agree to 0.05
ps. The paths part first inside the data path, at a gate that the port
reaches on several inputs (``apb_pwdata[6]`` reaches ``A2``, ``A3`` and
``B2`` of ``_084471_``):

.. code-block:: text

   high, SS, delay of each point (ps)           netlist   layout tool
   apb_pwdata[6] setup, to u_regs.pslverr_q
     clock pclk to the register                  112.88    112.85
     input3469/Y    BUFx2                         23.54     23.54
     _051323_/Y     AND2x2                        34.43     34.44
     _051375_/Y     AO21x1                        40.60     40.61
     _084467_/Y     OA331x1, A3 rise              54.15     54.58   first to part
     _084471_/Y     OA331x1, A3 fall              72.03     76.58
     _084472_/Y     OA331x1, A2 fall              71.15     77.82
     port to D                                   399.18    411.22
     library setup time                           34.96     34.95
     setup at the port, less latency             321.26    333.32   view 333.39

   dsi0_ready setup, to u_lane0.u_link_out.padding
     clock lnk_a to the register                 114.72    114.70
     _084546_/Y     AO32x1, B1 rise               55.28     62.86   first to part
     _084547_/Y     AO32x1, A2 rise               38.57     43.09
     port to D                                   386.11    398.18
     setup at the port, less latency             305.61    317.67   view 317.67

   apb_pwrite hold, to u_regs.access_ok_q
     clock pclk to the register                  132.42    132.31
     input3473/Y    BUFx2                         23.01     23.01
     _050834_/Y     INVx1                         16.82     16.84
     _084472_/Y     OA331x1, B1 fall              47.13     27.74   first to part
     _084473_/Y     AND3x1                        22.74     22.74
     port to D                                   135.97    116.61
     library hold time                             5.41      5.41
     hold at the port, less latency                1.86     21.11   view 21.11

The netlist's worst hold path from ``apb_pwrite`` ends at
``u_regs.prdata_q[1]`` and asks 5.56 ps at the port, so the view read 15.5 ps
less slack there. ``res0_ready`` in ``shift`` no longer differs on this
layout: the view reads 642.67 ps from ``scan_clk`` to the port, the netlist
642.30 ps and the layout tool 642.32 ps, and the first point to part is the
slew at ``_048480_/Y`` (NOR2x1, 106.87 against 107.41 ps). The 6.6 ps on the
layout of commit 3ab444b was not looked at again.

``report_dcalc`` on ``_084471_`` (``A3`` to ``Y``, falling) reads the same
table value in both timers, 68.60 ps, and the layout tool adds 4.33 ps for
inputs of the gate that switch at once, which with the 5% derate gives its
76.58 ps. On the early side it takes 20.89 ps off ``_084472_`` (``B1``). By
default the layout tool times the inputs of a gate that one signal reaches by
several ways as switching at once. OpenSTA, and so the sign-off, times each
arc from its own table.

Fix
~~~

The session that writes the timing views now sources the layout tool's timer
settings from ``tools/`` before it reads the parasitics, and these time each
input of a gate on its own. The setting and its log lines are described in
the tools' README (Hand-off timing views). With it, the layout tool's listings are the netlist's:
the worst hold path of ``apb_pwrite`` goes to ``u_regs.prdata_q[1]`` in 131.48
ps from the port (netlist 131.41 ps), and ``_084471_/Y``, ``_084472_/Y`` and
``_084546_/Y`` read 72.03, 71.15 and 55.28 ps. The layout stages keep the
default and were not run again.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release run, setup / hold (ps), ports over 5 ps
     - Views written again, setup / hold (ps), ports over 5 ps
   * - ``high``, SS
     - -12.1 (``apb_pwdata[6]``) / -15.5 (``apb_pwrite``), 9
     - -1.0 (``scan_out[2]``) / -0.3 (``apb_prdata[7]``), 0
   * - ``high``, TT
     - -7.8 / -13.1, 3
     - -0.5 (``res1_valid``) / -0.2 (``res1_ready``), 0
   * - ``high``, FF
     - -5.8 / -9.7, 3
     - -0.5 (``scan_out[11]``) / -0.2 (``res1_ready``), 0
   * - ``low``, SS
     - -12.1 / -15.5, 9
     - -1.1 (``scan_out[2]``) / -0.3 (``apb_prdata[7]``), 0
   * - ``low``, TT
     - -7.8 / -13.1, 3
     - -0.5 (``apb_prdata[31]``) / -0.2 (``dsi1_data[55]``), 0
   * - ``low``, FF
     - -5.8 / -9.7, 3
     - -0.5 (``scan_out[11]``) / -0.2 (``res1_ready``), 0
   * - ``shift``, SS
     - -11.5 / -15.6, 9
     - +0.9 (``dsi1_ready``) / +1.6 (``apb_pwdata[8]``), 0
   * - ``shift``, TT
     - -7.4 / -13.1, 3
     - +0.7 (``dsi1_data[45]``) / +0.8 (``apb_pwdata[11]``), 0
   * - ``shift``, FF
     - -5.5 / -9.7, 3
     - -0.6 (``apb_prdata[28]``) / +0.5 (``apb_pwdata[8]``), 0

In the release run the largest differences were at ``apb_pwdata[6]`` and
``apb_pwrite`` in every row. The tolerance stayed at 5.0 ps, and the check
passed:

.. code-block:: text

   compare high slow: 1297 port slacks (5 clock ports and 16 unloaded inputs left out),
         largest difference setup -1.0 ps (scan_out[2]), hold -0.3 ps (apb_prdata[7])
   compare shift slow: 1327 port slacks (6 clock ports and 16 unloaded inputs left out),
         largest difference setup +0.9 ps (dsi1_ready), hold +1.6 ps (apb_pwdata[8])
   PASS handoff check, 0 failures

The hold difference of ``apb_pwdata[8]`` in ``shift`` at SS leaves the view
1.6 ps optimistic. Its paths part first at the early output slew of
``_051391_`` (OA331x1, ``B3`` falling, reached on that input only), 11.77 ps in
the netlist and 15.99 ps in the layout tool, which makes the next buffer 1.44
ps slower there. It was not traced further.

Bounds without clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integration notes now give the SoC each bound without clock latency per
port, mode and corner (Port budgets, Bounds without clock latency): the
bound, the register at its inner end, and the share left to the SoC, which
is the netlist's slack of the bound with nothing outside the block. The
notes say that a view's figure at these ports must not be used. The table is
written by ``scripts/bound_table.py`` (``make handoff-bounds``) from the
check's netlist sessions, which now also write the worst path of each bound
with its register. ``make handoff-check`` compares the table with them in
every mode and corner, and still prints what a view reads beyond each bound
(``known``). On the release layout every figure agreed to 0.05 ps:

.. code-block:: text

   known   high slow: a view reads beyond the bounds without clock latency, by the block's own
         latency: core_rst_n +67.0 ps, link_rst_n +39.9 ps, presetn +39.1 ps, scan_in +232.8 ps,
         scan_out -274.5 ps
   bounds  high slow: 35 ports against the integration notes' table, largest difference -0.05 ps (scan_in[4])
   bounds  shift slow: 3 ports against the integration notes' table, largest difference +0.03 ps (presetn)

No bound was moved into a form that a view carries. A view's checks count the
block's latency from its clock pins, and a bound relative to a clock would
not be equally true of an asynchronous reset or a static chain end.

``make handoff-check-selftest`` now adds a third fault, a copy of the
integration notes with the slow share of ``core_rst_n`` 10 ps too large, and
the check must fail on each of the three. It did:

.. code-block:: text

   selftest: the check fails a timing view without dsi1_last: FAIL  liberty high typical: 1 ports missing: dsi1_last
   selftest: the check fails res0_ready arcs 50 ps late in the high slow view (4 tables):
     FAIL  compare high slow: ... largest difference setup -52.3 ps (res0_ready), hold +47.4 ps (res0_ready), ...
   selftest: the check fails the share of core_rst_n 10 ps off in the bound table:
     FAIL  bounds  high slow: ... 1 wrong: core_rst_n share 673.8 ps in the table, 663.8 ps in the netlist

A table without rows was seen to fail the check once, before the table was
first written. A missing row, a wrong register and a port without such a
bound fail it too, which was tried on the compare alone, not in a whole run.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The views were written again in a working tree on the copied release
  build, not in a clean clone of a commit, and they were not handed over.
- The sign-off was not run again. The views take no part in it.
- The layout stages still time the inputs of a gate as switching at once.
  Their effect on the stages' repairs and on the flow's figures against the
  sign-off's was not measured.
- The SoC's two forms of each bound were not tried in a top-level session.
  The shares assume an ideal edge at each input and 5 fF on each output.
- ``res0_ready`` in ``shift`` was not timed again on the layout of commit
  3ab444b, where it differed by 6.6 ps.

Release run 1.0.1
-----------------

``make handoff`` and ``make handoff-check`` ran in the clean clone of release
1.0.1 (commit e402ff2) after its whole sign-off (run 9), so the views were
built from committed files on the release layout, with each arc timed on its
own. Every view was written and read back: the abstract (macro
``sapele_esm``, class ``BLOCK``, 183.492 x 122.310 um, 688 ports on M4 to
M7), the GDS, the netlist (688 port bits, no tap, fill or decap instances),
the parasitics of the three corners, the constraints of the three modes and
all nine timing views. The check passed:

.. code-block:: text

   compare high slow: 1297 port slacks (5 clock ports and 16 unloaded inputs left out),
           largest difference setup +3.2 ps (res0_ready), hold -0.3 ps (apb_prdata[20])
   bounds  high slow: 35 ports against the integration notes' table, largest difference +0.05 ps (scan_in[6])
   compare shift slow: 1327 port slacks (6 clock ports and 16 unloaded inputs left out),
           largest difference setup +0.9 ps (dsi1_ready), hold +1.6 ps (apb_pwdata[8])
   known   high slow: a view reads beyond the bounds without clock latency, by the block's own latency:
           core_rst_n +67.0 ps, link_rst_n +39.4 ps, presetn +38.7 ps, scan_in +225.6 ps, scan_out -264.8 ps
   PASS handoff check, 0 failures

The largest difference over all nine comparisons is ``res0_ready`` setup in
``high`` and ``low`` at SS, where the view reads 3.2 ps more slack than the
netlist (2.3 ps at TT, 1.2 ps at FF). It is within the check's 5 ps, in the
optimistic direction. The path from ``u_core_rst_sync.u_sync.stage2_q`` to
the port, listed in the layout tool's view session and in OpenSTA on the
netlist, agrees to 0.2 ps along the clock and up to the output of the
``AOI21x1`` ``_048485_``, where the slews part:

.. code-block:: text

   high, SS          layout tool, view session          OpenSTA, netlist and SPEF
   _048485_/Y v      slew 34.16  delay 23.36  357.63    slew 48.64  delay 23.36  357.78
   _048495_/Y ^      slew 64.75  delay 36.68  395.58    slew 67.91  delay 40.55  399.60
   res0_ready        538.22                             542.93

``report_dcalc`` in OpenSTA gives 34.16 ps of slew for the path's own arc
(``A1`` to ``Y``) and 48.64 ps for the arc from ``B``. OpenSTA carries the
worst slew at a pin over all its arcs, and the layout tool carries the
path's own, so the following gates are timed faster in the view. No setting
of the layout tool's timer for this was found in its help, and the 3.2 ps
stays as a difference within the check's tolerance. The table of the integration notes
was generated from ``make handoff-check`` on the same layout in the working
tree before the release commit (its final DEF has the same SHA-256 as the
release run's), and it agrees with the release clone's netlist within
0.05 ps.

``make handoff-check-selftest`` in the same clone failed the check on each of
its three faults, as it must:

.. code-block:: text

   selftest: the check fails a timing view without dsi1_last: FAIL  liberty high typical: 1 ports missing: dsi1_last
   selftest: the check fails res0_ready arcs 50 ps late in the high slow view (4 tables):
     FAIL  compare high slow: ... largest difference setup -49.3 ps (res0_ready), hold +47.4 ps (res0_ready)
   selftest: the check fails the share of core_rst_n 10 ps off in the bound table:
     FAIL  bounds  high slow: ... 1 wrong: core_rst_n share 673.0 ps in the table, 663.0 ps in the netlist
