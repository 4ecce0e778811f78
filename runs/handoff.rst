Hand-off views read back
========================

``make handoff`` was run on the layout of commit 2b883d7 (the built tree of
whole sign-off run 5's commit, unchanged), with the hand-off rules and scripts
of this record, and ``make handoff-check`` then read every view back. The
layout was not rebuilt.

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

Each view was read once in a fresh session: the abstract with the technology
LEF in OpenROAD, the GDS in KLayout, each of the nine timing views in OpenSTA
through a wrapper that instantiates the block, and the netlist in OpenSTA
with each corner's parasitics and the cells of that corner, in each mode.
Both timing sessions read the mode's hand-off constraints with the reference
pins taken out, because a timing view has no inner pins; the netlist session
looks the reference pins up instead. The wrapper's copy also leaves out the
lines that name inner cells, pins or nets (31 in ``high``) and the six derates,
which a view already carries.

.. code-block:: text

   netlist: module sapele_esm, 688 port bits, no tap, fill or decap instances
   lef: macro sapele_esm, class BLOCK, 183.492 x 122.310 um
   lef: all 688 ports
   gds: top cell sapele_esm, 183.492 x 122.310 um
   gds labels: all 688 ports
   spef slow: all 688 ports
   liberty high slow: all 688 ports
   FAIL  compare high slow: 1152 port slacks (5 clock ports and 16 unloaded inputs left out),
         largest difference setup -226.4 ps (scan_out[11]), hold +22.1 ps (res0_ready), over 5.0 ps
   FAIL  compare high slow: 145 port checks timed in one only: apb_irq setup, apb_irq hold, ...
   FAIL  compare shift slow: 1320 port checks timed in one only: ...
   FAIL handoff check, 18 failures

Every view was found and read, and every one has the netlist's 688 port bits
with their directions. The check fails on the comparison of port slacks, in
every mode and corner, for three causes:

.. list-table::
   :header-rows: 1

   * - Ports, ``high``, SS
     - View minus netlist (ps)
     - Cause
   * - residual inputs (``res0_data[5]``)
     - 0.0
     - agree
   * - outputs (``res0_ready``, ``dsi0_data[3]``)
     - +28.9 setup, +22.1 hold; +19.4, +17.5
     - the view's clock-to-output arcs leave out the 5% derates
   * - ``dsi0_ready``
     - -9.1 setup, -5.7 hold
     - not explained
   * - ``core_rst_n``, ``scan_out[11]``
     - +63.3, -226.4
     - the view counts clock latency into bounds that the constraints set
       without it
   * - APB ports
     - timed in the view only
     - OpenSTA passes no rising edge through the APB mux's gate, whose enable
       is held at 1, so the netlist leaves the APB registers untimed

In ``shift`` the scan gates' enables are held at 1 too, and OpenSTA times
almost nothing of the netlist. The check stays failing on these, and the
integration notes list them as open items.

Check of the check
------------------

``make handoff-check-selftest`` takes ``dsi1_last`` out of the ``high``
typical view and runs the check on a copy of the views, which must fail on
that pin. It did, both in the wrapper's link and in the port comparison:

.. code-block:: text

   FAIL  view high typical: Warning 201: .../wrapper.v line 45, instance u_block port dsi1_last not found.
   FAIL  liberty high typical: 1 ports missing: dsi1_last
   selftest: the check fails a timing view without dsi1_last

Not read or not checked
-----------------------

- The GDS was read for its top cell, layers and pin labels. Its shapes were
  not compared with the abstract, and the register files in it are empty.
- The abstract's obstructions and the supply straps were listed, not judged.
- The constraints were read on the netlist only with the reference pins taken
  out, so the budgets as the neighbours see them were not timed here. The
  sign-off times them.
- The netlist session reports 34 drivers without parasitics (``CON`` pins of
  adder cells), and the check does not judge that count.
- The three parasitic files hold one extraction. A second rules model for
  maximum and minimum RC was not available in the kit.
