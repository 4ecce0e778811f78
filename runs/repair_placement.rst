Repair placement
================

The release layout (whole sign-off run 8 on commit 71650dd, build folder
``build-wsr8``) met setup in ``high`` at SS by +39.8 ps. Its two worst paths
each carried four hold buffers, about 140 ps of the 888.9 ps cycle at that
corner, and the core tree carried ``BUFx2_ASAP7_75t_SL`` cells with the
layout tool's default names (``buf4163`` to ``buf4229``) between the taps and
the leaf trees. This record
finds where both came from and gives the run that changes them. The figures
marked "after" are those of a clone of b8bd6de with the changes below, built
from placement on in ``build`` (``/var/cache/sapele-esm/h-flow3``), and of the
sign-off run ``build/so-1`` on it.

Hold buffers on the worst setup paths
-------------------------------------

Each stage database of the release build was searched for the buffers. The
three first buffers of each path appear in ``cts.odb`` and the fourth in
``shift_hold.odb``, and no later stage changed them. The listings below time
each buffer on the database of the stage that inserted it, under that stage's
constraints (the flow constraints for the tree stage, ``shift`` for the shift
stage), on estimated wires at the fast corner and with the buffers in place.

``hold9918`` to ``hold9920`` (tree stage, flow constraints) serve the hold
check from the port ``res0_data[82]``, which enters the same ``AO32`` as the
long path from ``res0_slice_start``:

.. code-block:: text

   Startpoint: res0_data[82] (input port clocked by clk_a)
   Endpoint: u_lane0.u_res_in.beat_data_q[0][82]$_DFFE_PP_
     1    0.3574    4.3914   11.7092  182.2428 v input3651/Y (BUFx2_ASAP7_75t_R)
     1    0.8164    6.4531   12.4769  194.7313 v _063800_/Y (AO32x1_ASAP7_75t_R)
     1    0.4614    6.3590   16.3579  211.1470 v hold9918/Y (BUFx4_ASAP7_75t_R)
     1    0.6279    6.5578   16.4716  227.6317 v hold9919/Y (BUFx4_ASAP7_75t_R)
     1    0.8550    5.4947   12.3451  240.0079 v hold9920/Y (BUFx2_ASAP7_75t_R)
                                       26.5255   slack (MET)

``hold16692`` (shift stage, ``shift``) serves the same check under the scan
clock, whose port reference lies 6 ps earlier against the capturing flop:

.. code-block:: text

   Startpoint: res0_data[82] (input port clocked by scan_clk)
     1    0.7163    5.1670   12.1299  283.9846 v hold9920/Y (BUFx2_ASAP7_75t_R)
     1    0.6856    5.0895   11.6719  295.6993 v hold16692/Y (BUFx2_ASAP7_75t_R)
                                       32.1054   slack (MET)

``hold7474`` to ``hold7476`` (tree stage) serve the hold check into the read
enable of the register file behind the FIFO level, with the flow's 50 ps of
extra uncertainty at register-file pins:

.. code-block:: text

   Startpoint: u_lane1.u_bfifo[2].level_q[7]$_DFFE_PP_
   Endpoint: u_lane1.u_bfifo[2].u_ram.u_ram
     4    2.1948   10.0285   15.0761  258.4240 ^ _050222_/Y (OR2x2_ASAP7_75t_R)
     1    0.5181    6.3620   16.3994  274.9436 ^ hold7474/Y (BUFx4_ASAP7_75t_R)
     1    0.5042    6.3449   15.3411  290.3031 ^ hold7475/Y (BUFx4_ASAP7_75t_R)
     1    0.6319    5.2239   11.3486  301.6683 ^ hold7476/Y (BUFx2_ASAP7_75t_R)
     3    7.2213   39.5369   18.2390  319.9337 v _050223_/Y (INVx1_ASAP7_75t_R)
                   29.7427    1.2026  321.1363 v u_lane1.u_bfifo[2].u_ram.u_ram/ren_in (fakeregfile_128x64)
                                       32.7521   slack (MET)

``hold15765`` (shift stage) serves the same check in ``shift``:

.. code-block:: text

   Startpoint: u_lane1.u_bfifo[2].level_q[7]$_DFFE_PP_ (clocked by scan_clk)
     1    0.6759    5.3419   11.4140  345.4423 ^ hold7476/Y (BUFx2_ASAP7_75t_R)
     1    0.6225    5.1953   11.0404  356.5194 ^ hold15765/Y (BUFx2_ASAP7_75t_R)
     3    7.2213   39.5364   18.2305  374.7751 v _050223_/Y (INVx1_ASAP7_75t_R)
                                       43.8850   slack (MET)

None of the eight buffers sits where it must. The first chain lies on the
``AO32`` output that the ``res0_slice_start`` path shares, while the port
branch in front of ``_063800_/B1`` carries no long path. The second lies
ahead of ``_050223_``, whose output feeds both ``ren_in`` and the long path to
``level_q[7]``, while the branch from ``_050223_`` to ``ren_in`` is short. On
the flow's extraction of the release layout at SS, the path from
``res0_data[82]`` keeps +179.9 ps of setup and the path to ``ren_in`` +228.4 ps
with the chains on them, so either short branch could take its chain whole.
Hold repair placed each chain close to the end point, without regard to the
long paths through it, and could take their setup slack down to its default
margin of 0. The shift stage's session held only the shift constraints, so its
repair could not see functional setup at all, and the flow's worst functional
setup fell from +16.4 ps after the tree to +3.6 ps after the shift stage.
Timed on the sign-off's FF parasitics under the ``high`` constraints, which
keep 10 ps of uncertainty at the register file, the release layout has
+73.3 ps of hold at ``ren_in``, so that chain was far longer than the
sign-off asks for.

Buffers in the core clock tree
------------------------------

The 67 ``BUFx2_ASAP7_75t_SL`` cells named ``buf*`` in the core tree are the
tree stage's own leaf pads, not repair buffers. All 67 appear in ``cts.odb``,
and the tree stage logged 23, 14, 27 and 3 pads in its four passes. The tree
held no other cells than the trunk, tap, gate, leaf and register-file buffers
and these pads. ``insert_buffer`` gave them its default names, and each pad
took the whole leaf net, so that the four pads on taps 8, 10, 13 and 15 also
drove the register-file buffers behind them, with up to seven loads
(``buf4190``, 70 ps of slew). The latest leaf rose from 305.1 to 328.3 ps
during the passes, and 27 leaves were padded once more in the third:

.. code-block:: text

   cts: leaf pass 1, leaves from 236.6 to 305.1 ps, 23 padded
   cts: leaf pass 2, leaves from 259.9 to 312.2 ps, 14 padded
   cts: leaf pass 3, leaves from 275.4 to 328.3 ps, 27 padded
   cts: leaf pass 4, leaves from 290.9 to 328.3 ps, 3 padded

Changes
-------

Hold repair after the tree, in ``shift`` and on the global routes now runs
with ``-setup_margin 88.9`` (``hold_setup_margin``, a tenth of the ``clk_a``
period), so that it puts no buffer where a path would keep less setup slack
and delays the short branch instead. Between the tree's estimates and the
extracted wires of the release layout, paths near the worst lost up to 78 ps
(``u_lane0.u_pack.slack_q[11]``, +114.2 ps after the tree and +35.8 ps
extracted). The ECO stage's hold repair keeps its own setup margin of 20 ps.
The shift stage reads the flow constraints as a second mode beside ``shift``,
so that its repair sees functional setup, and it reports the slack of both
modes. The cap on hold buffers rose from 20 to 30 percent of the cells
(``hold_buffer_percent``). A trial of the margin alone in the tree stage on
the release placement stopped at the old cap with 10,920 buffers and ten
port ends at up to -7.4 ps. The run below stayed under it.

A leaf pad now drives only its leaf's own tree. The register-file buffers
stay on the tap or gate copy ahead of the pads, as the register files' own
step places them, and a leaf's arrival counts its registers alone. The pads
are named ``clock_pad_*``.

The changed files are ``flow/cts.tcl``, ``flow/shift_hold.tcl``,
``flow/route.tcl``, ``flow/eco.tcl``, ``flow/settings.tcl`` and
``flow/flow.mk`` (the shift stage's inputs).

Results
-------

The placement is that of the release, and its DEF is the same byte for byte.
The tree stage padded 26 and then 6 leaves, and the latest leaf stayed at
305.1 ps. All 32 pads drive one load. The chain for ``res0_data[82]`` now
stands between the port and its input buffer (``hold8866`` to ``hold8868``).
Ahead of ``_050223_`` one buffer (``hold6178``) took the place of four, since
the register file's clock now arrives earlier, and the shift stage put one
buffer on the ``AO32`` output (``hold14834``). The margin allows both, as the
long paths through them keep over 88.9 ps. On the sign-off's parasitics at SS
in ``high``, the path from ``res0_slice_start`` to ``beat_data_q[0][82]`` went
from +39.8 to +132.2 ps and the path from ``level_q[1]`` to ``level_q[7]`` from
+40.9 to +207.5 ps.
The worst path in ``high`` is now ``u_lane1.u_pack.component_stream[1]``
from ``position_q[0]`` to ``bits_q[8]``, with no hold buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 8, ``build-wsr8``)
     - After (``build/so-1``, ``build/flow``)
   * - Worst setup at SS, ``high``, ``low``, ``shift`` (ps)
     - +39.8, +445.9, +451.0
     - +71.5, +454.5, +454.5
   * - Worst hold at FF, ``high``, ``low``, ``shift`` (ps)
     - +21.5, +21.5, +15.5
     - +21.1, +21.1, +19.5
   * - Flow's extracted setup and hold (ps)
     - +34.0, +22.9
     - +65.9, +21.7
   * - Hold buffers (tree, shift, route, ECO)
     - 11,182 (9,684, 1,032, 466, 0)
     - 10,296 (8,834, 951, 428, 83)
   * - Leaf pads in the core tree
     - 67, up to 7 loads
     - 32, 1 load each
   * - Core ``clk_a``, SS, insertion and skew (ps)
     - 280.9 to 312.4, 31.6
     - 258.7 to 292.3, 33.6
   * - Core ``clk_a``, FF, insertion and skew (ps)
     - 178.1 to 193.3, 15.3
     - 162.5 to 187.3, 24.8
   * - Core ``clk_b`` in ``low``, SS (ps)
     - 281.1 to 312.7, 31.6
     - 260.0 to 293.6, 33.6
   * - Link ``lnk_a``, SS (ps)
     - 141.2 to 151.9, 10.7
     - 140.3 to 150.4, 10.1
   * - APB ``pclk``, SS (ps)
     - 140.2 to 147.8, 7.6
     - 139.1 to 146.4, 7.3
   * - Sign-off mean ``clk_a`` arrival, port skew, ``high``, SS (ps)
     - 272.6, 12.4
     - 259.1, 16.7
   * - Standard cells
     - 63,114
     - 62,196
   * - Utilization, starting and final
     - 47.90%, 54.49%
     - 47.90%, 54.16%
   * - SLVT share
     - 1.86% (1,176 cells)
     - 2.47% (1,535 cells)

The tree figures are those of ``make signoff-clocks`` (extracted wires, with
derates). The insertion fell by 20 ps at SS, since the latest leaf no longer
rises during padding. Skew rose by 2.0 ps at SS and by 9.5 ps at FF. At FF the
earliest pins are now the register files, at 162.5 to 164.8 ps against 182.0
to 190.9 ps behind the release's pads, and registers of ``u_lane0.u_ssm`` at
163.3 ps, while the release's earliest register saw 178.1 ps. The padding
judges the leaves on the tree stage's estimates, where they ended within 30 ps
(275.4 to 305.1 ps), and does not see their spread at FF. The flow's hold
repair into the register files still carries its 50 ps of extra uncertainty
there.

The release run of 1.0.1 (whole sign-off run 9, clean clone of commit
e402ff2, eight threads) built the same final DEF as this run on four, and its
figures are those of the table.

The sign-off's ``slack``, ``electrical`` and ``clocks`` passed on the after
layout (``build/so-1``, 54, 19 and 27 items). ``make place-check``,
``make place-gate`` and ``make design-figures`` passed, and ``make
clock-report`` and ``make signoff-clocks`` exited 0. The release figures are
those of run 8's reports, except the hold buffer and pad counts, which were
counted in its ``final.odb``.

Not checked
-----------

The other sign-off checks (routing, DRC, equivalence, power and the rest),
the scan shift, the rate-switch run, the four-state run and the hand-off
views were not run on this layout. The ECO stage's shift pass still holds
``shift`` alone, so a hold repair there would not see functional setup. It
repaired nothing in this run. The ECO stage's functional pass found one end
point below its 10 ps hold margin, the scan input of
``u_lane1.u_pack.account_last_q`` at +9.6 ps at the fast corner, and inserted
83 hold buffers for it (fast-corner hold +21.7 ps after). Why the repair took
83 buffers for 0.4 ps, and where they stand, was not traced. The SLVT share rose by 359 cells, which the
repair chose, and stays far under its limit of 28%.
