Hold buffers of releases 1.0.1 and 1.1
======================================

The final database of release 1.0.1 holds 10,296 hold buffers, the instances
named ``hold<N>`` (7,849 ``BUFx2``, 2,445 ``BUFx4`` and 2 ``BUFx3``, all of
the R threshold). ``make hold-account`` gives each of them the stage that put
it in, the hold check that it serves and the margin that asked for it. The
run below is on the flow folder of whole sign-off run 9
(``/var/cache/sapele-esm/build-wsr9/flow``), with the command::

   git show e402ff2:flow/settings.tcl > build/settings-1.0.1.tcl
   make hold-account THREADS=4 HOLD_ACCOUNT_FLOW=/var/cache/sapele-esm/build-wsr9/flow \
       HOLD_ACCOUNT_DIR=build/hold-account-1.0.1 HOLD_ACCOUNT_SETTINGS=build/settings-1.0.1.tcl

It wrote ``build/hold-account-1.0.1/hold_account.csv``, one row a buffer, and
the tables of ``build/hold-account-1.0.1/hold_account.rst``, whose figures
stand below. The settings are those of the release, since the margins have
changed since.
It ran in under a minute.

Method
------

The stage of a buffer is the first stage database that holds its name. The
counts agree with the stages' logs, and no name leaves a database and comes
back in a later one.

.. list-table::
   :header-rows: 1

   * - Database
     - Stage
     - Constraints
     - Repair margin (ps)
     - New hold buffers
   * - ``cts.odb``
     - clock trees, estimated wires
     - flow
     - 25 (``hold_margin``)
     - 8,834
   * - ``shift_hold.odb``
     - hold in shift, estimated wires
     - shift
     - 25 (``shift_hold_margin``)
     - 951
   * - ``route.odb``
     - global route
     - flow
     - 25 (``hold_margin``)
     - 428
   * - ``eco_functional.odb``
     - ECO, functional pass, extracted wires
     - flow
     - 10 (``eco_hold_margin``)
     - 83
   * - ``eco.odb``
     - ECO, shift pass, extracted wires
     - shift
     - 10 (``eco_hold_margin``)
     - 0

The final database is timed on the flow's own extraction (``final.spef``,
read for both corners) with the slow and fast libraries as ``flow/cts.tcl``
loads them. It is timed twice, under ``constraints/sapele_esm_flow.sdc`` with
``flow/lockup_paths.tcl`` and under ``constraints/sapele_esm_shift.sdc``. Both
are taken as they stand, so the hold uncertainty is the constraints' 10 ps,
without the extra uncertainty of the release's ``flow/memory_hold.tcl`` and without a repair margin. A buffer is
judged on the worst hold path through its output under the constraints of its
stage, at the corner where that path has the lower slack. That corner is the
fast one for every buffer. The endpoint of that path is the hold check that
the buffer serves.

A buffer adds to a path its cell delay and the wire into its input, which is
the arrival at its output less the arrival at the pin ahead of its input. The
slack without buffers is the slack with buffers at the fast corner less the
delay of all hold buffers on that path. Per endpoint it is taken on the
endpoint's own worst path, in the mode that gives the lower figure.

For the margin, the buffers of a path are put in stage order, and along the
path within a stage. The slack before a buffer is the slack without buffers
plus the delay of the buffers ahead of it in that order. The buffer belongs to
the first margin that this slack falls short of:

.. list-table::
   :header-rows: 1

   * - Margin
     - Slack before the buffer (ps)
   * - sign-off uncertainty
     - below 0
   * - register file uncertainty
     - below 40, at register-file inputs only
   * - the stage's repair margin
     - below the stage's margin, plus 40 at register-file inputs
   * - none on final wires
     - any other

The 50 ps of ``memory_hold_uncertainty`` takes the place of the constraints'
10 ps at the register-file clock pins in every session of the flow, which adds
40 ps. In a session with that script each of the 796
register-file inputs of the tables below read 40.0 ps lower.

Each endpoint falls into one class, from its worst path at the fast corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint
     - Start of the path
   * - scan input, same leaf
     - ``SI`` of a scan flop
     - a flop whose clock pin is on the same net
   * - scan input, other leaf
     - ``SI`` of a scan flop
     - a flop on another net of the same tree
   * - scan input, other tree or lockup
     - ``SI`` of a scan flop
     - a lockup latch, or a flop of another tree
   * - register file input
     - a data, address or enable pin of a register file
     - any
   * - register to register
     - ``D`` of a flop
     - a flop, latch or register file
   * - input port
     - any other
     - an input port
   * - other
     - any other
     - any other

The tree of a flop is the cell or port at the root of its clock, as
``flow/clock_root.tcl`` finds it. In release 1.0.1 every endpoint in "other"
is an output port, timed in shift against the mean scan clock arrival.

Results
-------

Buffers and endpoints by class. The buffer delay is that of all hold buffers
on an endpoint's worst path at the fast corner, and the last three columns
give the slack without them.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Buffer delay, median (ps)
     - Buffer delay, largest (ps)
     - Slack without buffers, worst (ps)
     - Slack without buffers, median (ps)
     - Endpoints below 0
   * - scan input, same leaf
     - 2,118
     - 2,119
     - 16.0
     - 26.8
     - +7.7
     - +19.7
     - 0
   * - scan input, other leaf
     - 2,635
     - 2,773
     - 17.0
     - 69.9
     - -10.6
     - +18.1
     - 42
   * - scan input, other tree or lockup
     - 0
     - 0
     -
     -
     -
     -
     - 0
   * - register file input
     - 796
     - 3,175
     - 57.3
     - 98.0
     - -19.4
     - +20.8
     - 138
   * - register to register
     - 126
     - 135
     - 13.1
     - 34.2
     - -0.7
     - +17.7
     - 1
   * - input port
     - 440
     - 1,679
     - 54.4
     - 60.6
     - -26.3
     - -17.9
     - 399
   * - other
     - 166
     - 415
     - 38.8
     - 66.9
     - -39.0
     - -18.6
     - 165
   * - all
     - 6,281
     - 10,296
     - 16.8
     - 98.0
     - -39.0
     - +18.5
     - 745

Buffers by class and stage. The shift pass of the ECO and the finish stage
added none, and no buffer serves a scan input behind a lockup latch or from
another tree, so that class is left out here and in the next table.

.. list-table::
   :header-rows: 1

   * - Class
     - ``cts``
     - ``shift_hold``
     - ``route``
     - ``eco_functional``
     - All
   * - scan input, same leaf
     - 1,954
     - 44
     - 119
     - 2
     - 2,119
   * - scan input, other leaf
     - 2,619
     - 31
     - 120
     - 3
     - 2,773
   * - register file input
     - 2,871
     - 84
     - 176
     - 44
     - 3,175
   * - register to register
     - 94
     - 0
     - 10
     - 31
     - 135
   * - input port
     - 1,295
     - 378
     - 3
     - 3
     - 1,679
   * - other
     - 1
     - 414
     - 0
     - 0
     - 415
   * - all
     - 8,834
     - 951
     - 428
     - 83
     - 10,296

Buffers by class and margin:

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off uncertainty
     - Register file uncertainty
     - Flow hold margin
     - Shift hold margin
     - ECO hold margin
     - None on final wires
   * - scan input, same leaf
     - 0
     - 0
     - 2,065
     - 44
     - 2
     - 8
   * - scan input, other leaf
     - 42
     - 0
     - 2,680
     - 31
     - 0
     - 20
   * - register file input
     - 146
     - 1,514
     - 1,279
     - 49
     - 0
     - 187
   * - register to register
     - 1
     - 0
     - 99
     - 0
     - 0
     - 35
   * - input port
     - 670
     - 0
     - 629
     - 277
     - 1
     - 102
   * - other
     - 243
     - 0
     - 0
     - 171
     - 0
     - 1
   * - all
     - 1,102
     - 1,514
     - 6,752
     - 572
     - 3
     - 353

The sign-off's own constraints ask for 1,102 of the 10,296 buffers, and 572 of
those would be needed with no uncertainty at all. The ports account for most
of them, since the inputs, and the outputs in shift, are timed from the mean
clock arrival with a minimum delay of 0. The register files' extra 40 ps
asks for 1,514 buffers, all put in at the tree stage, and the flow's 25 ps
margin for 6,752.

Scan inputs at the fast corner. The skew is the capture clock arrival less the
launch clock arrival, with the pessimism of the common clock path taken off,
and the hold check is the library's hold time at ``SI``.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Skew, median (ps)
     - Skew, largest (ps)
     - Clock to output, median (ps)
     - Clock to output, least (ps)
     - Hold check, median (ps)
     - Slack without buffers, median (ps)
   * - scan input, same leaf
     - 2,118
     - +0.4
     - +2.4
     - 38.8
     - 26.7
     - 9.2
     - +19.7
   * - scan input, other leaf
     - 2,635
     - +4.5
     - +31.1
     - 42.0
     - 24.7
     - 9.4
     - +18.1

A scan input on the same leaf as its launching flop sees no skew. The flop's
38.8 ps from clock to output, less the 9.2 ps hold check and the 10 ps
uncertainty, leaves it about +19.7 ps, so it meets the sign-off without a
buffer (worst +7.7 ps). The flow's 25 ps margin asks for about 5 ps more, and
the smallest buffer adds 16 ps, so nearly every such input has exactly one
buffer (2,119 at 2,118 inputs) and none of them is needed at sign-off. Across
leaves the skew reaches +31.1 ps, and 42 scan inputs would miss hold at
sign-off without their buffers.

ECO buffers
-----------

The functional pass of the ECO started from a worst hold slack of +9.6 ps at
the fast corner, at the scan input of ``u_lane1.u_pack.account_last_q``, the
only endpoint below the 10 ps margin in its session. It added 83 hold buffers,
one at each of 83 endpoints::

   eco: functional, before, fast corner, worst setup slack 256.4 ps, worst hold slack 9.6 ps
   eco: functional, 83 cells added, 8 resized, 0 moved, 0 removed, 182 nets routed again
   eco: functional, after, fast corner, worst setup slack 256.4 ps, worst hold slack 21.7 ps

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Slack without the buffer, least (ps)
     - Slack without the buffer, largest (ps)
     - Needed by the ECO margin
   * - scan input, same leaf
     - 2
     - +7.7
     - +8.6
     - 2
   * - scan input, other leaf
     - 3
     - +19.4
     - +25.0
     - 0
   * - register file input
     - 44
     - +50.9
     - +70.8
     - 0
   * - register to register
     - 31
     - +22.0
     - +28.0
     - 0
   * - input port
     - 3
     - +7.4
     - +27.7
     - 1

Two causes add up. The pass repairs hold only when a corner's worst slack is
below ``eco_hold_margin``, but once the repair runs, the layout tool's hold
repair also pads the ends that meet the margin narrowly, as its help describes.
Of the 83 buffers, 80 went to endpoints that met the 10 ps margin on final
wires. The session also read ``flow/memory_hold.tcl``, which puts every
register-file input 40 ps lower, so the 44 register-file inputs at +50.9 to
+70.8 ps looked as narrow as the rest.

Each cause was tried alone on ``route.odb`` of release 1.0.1, with the
functional pass of ``flow/eco.tcl`` run in a folder of its own
(``ECO_MODE=functional``, four threads). The released script gave the released
result again.

.. list-table::
   :header-rows: 1

   * - Functional pass
     - Hold buffers
     - Fast hold after (ps)
   * - as released
     - 83
     - +21.7
   * - without ``flow/memory_hold.tcl``
     - 35, none at a register-file input
     - +21.7
   * - with padding only of the ends below the margin
     - 1
     - +11.3
   * - both
     - 1
     - +11.3

The reason for the extra uncertainty, register-file inputs up to 34 ps worse
on extracted wires than on estimates, does not apply in the ECO, which works
on extracted wires, and the record "Correlation of the flow's timing with the
sign-off's" found that reading to have been made without wires. The flow now
has no extra uncertainty at the register files, and the ECO stage's hold
repair pads only the ends below its margin, through a hook of the layout tool
in ``tools/timer.tcl``.

Release 1.1
-----------

The same accounting on the final database of whole sign-off run 10 (commit
000c40d, the layout of release 1.1), with the settings of that commit::

   make hold-account THREADS=4 HOLD_ACCOUNT_FLOW=/var/cache/sapele-esm/build-wsr10/flow \
       HOLD_ACCOUNT_DIR=build/hold-account-1.1

The flow's extraction is now the sign-off's. The tables below are the
script's own output. The hold cells are 1,087 of the 52,870 standard cells
(2.1%), against 10,296 of 62,196 in release 1.0.1. Neither count holds the
four ``BUFx2`` delay cells that the tree stage puts behind each scan input
for the chains' first flops in ``shift``, 64 in both releases, which bring
them to 1,151 (2.2%) and 10,360 (16.7%). Those at the register files
and the ports remain, where the constraints' minimum delay of 0 at the ports
and the register files' hold time ask for delay, and about 800 endpoints
would miss hold at the sign-off's own margin without them. The ECO stage put
in none. The changes are in the record "Hold recovery".

Hold buffers by endpoint class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Buffer delay, median (ps)
     - Buffer delay, largest (ps)
     - Slack without buffers, worst (ps)
     - Slack without buffers, median (ps)
     - Endpoints below 0
   * - scan input, same leaf
     - 0
     - 0
     - -
     - -
     - -
     - -
     - 0
   * - scan input, other leaf
     - 42
     - 48
     - +17.5
     - +30.8
     - -2.9
     - +5.9
     - 3
   * - scan input, other tree or lockup
     - 0
     - 0
     - -
     - -
     - -
     - -
     - 0
   * - register file input
     - 423
     - 428
     - +35.3
     - +59.5
     - -22.6
     - -3.7
     - 311
   * - register to register
     - 8
     - 9
     - +13.3
     - +24.2
     - +6.7
     - +12.5
     - 0
   * - input port
     - 420
     - 432
     - +30.4
     - +44.1
     - -26.9
     - -3.9
     - 335
   * - other
     - 166
     - 170
     - +38.8
     - +67.3
     - -37.9
     - -19.9
     - 166
   * - all
     - 1,059
     - 1,087
     - +31.5
     - +67.3
     - -37.9
     - -4.7
     - 815

Hold buffers by class and stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - ``cts``
     - ``shift_hold``
     - ``route``
     - ``eco_functional``
     - ``eco``
     - ``final``
     - All
   * - scan input, same leaf
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan input, other leaf
     - 14
     - 2
     - 32
     - 0
     - 0
     - 0
     - 48
   * - scan input, other tree or lockup
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - register file input
     - 359
     - 30
     - 39
     - 0
     - 0
     - 0
     - 428
   * - register to register
     - 0
     - 1
     - 8
     - 0
     - 0
     - 0
     - 9
   * - input port
     - 417
     - 8
     - 7
     - 0
     - 0
     - 0
     - 432
   * - other
     - 0
     - 170
     - 0
     - 0
     - 0
     - 0
     - 170
   * - all
     - 790
     - 211
     - 86
     - 0
     - 0
     - 0
     - 1,087

Hold buffers by margin and stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Margin
     - ``cts``
     - ``shift_hold``
     - ``route``
     - ``eco_functional``
     - ``eco``
     - ``final``
     - All
   * - sign-off uncertainty
     - 654
     - 175
     - 5
     - 0
     - 0
     - 0
     - 834
   * - register file uncertainty
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - flow hold margin
     - 116
     - 0
     - 25
     - 0
     - 0
     - 0
     - 141
   * - shift hold margin
     - 0
     - 21
     - 0
     - 0
     - 0
     - 0
     - 21
   * - ECO hold margin
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - none on final wires
     - 20
     - 15
     - 56
     - 0
     - 0
     - 0
     - 91

Hold buffers by class and margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - sign-off uncertainty
     - register file uncertainty
     - flow hold margin
     - shift hold margin
     - ECO hold margin
     - none on final wires
   * - scan input, same leaf
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan input, other leaf
     - 3
     - 0
     - 14
     - 1
     - 0
     - 30
   * - scan input, other tree or lockup
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - register file input
     - 311
     - 0
     - 66
     - 18
     - 0
     - 33
   * - register to register
     - 0
     - 0
     - 0
     - 0
     - 0
     - 9
   * - input port
     - 350
     - 0
     - 61
     - 2
     - 0
     - 19
   * - other
     - 170
     - 0
     - 0
     - 0
     - 0
     - 0

Scan inputs at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Skew, median (ps)
     - Skew, largest (ps)
     - Clock to output, median (ps)
     - Clock to output, least (ps)
     - Hold check, median (ps)
     - Slack without buffers, median (ps)
   * - scan input, same leaf
     - 0
     - -
     - -
     - -
     - -
     - -
     - -
   * - scan input, other leaf
     - 42
     - +15.3
     - +24.9
     - +39.4
     - +32.3
     - +7.7
     - +5.9
   * - scan input, other tree or lockup
     - 0
     - -
     - -
     - -
     - -
     - -
     - -

Hold cells by library cell
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cell
     - Cells
     - Area each (um2)
     - Delay at FF, median (ps)
     - Area per ps (um2 x 1000)
     - Setup slack through them at SS, worst (ps)
     - Setup slack through them at SS, median (ps)
   * - ``BUFx2_ASAP7_75t_R``
     - 8
     - 0.0729
     - +12.3
     - 5.89
     - +554.5
     - +558.4
   * - ``HB1xp67_ASAP7_75t_R``
     - 396
     - 0.0583
     - +32.1
     - 1.89
     - +153.3
     - +556.5
   * - ``HB2xp67_ASAP7_75t_R``
     - 238
     - 0.0729
     - +39.2
     - 1.89
     - +208.8
     - +3424.3
   * - ``HB3xp67_ASAP7_75t_R``
     - 414
     - 0.0875
     - +30.5
     - 2.84
     - +170.8
     - +4293.3
   * - ``HB4xp67_ASAP7_75t_R``
     - 31
     - 0.1021
     - +56.4
     - 1.86
     - +5368.6
     - +5391.1

Not checked
-----------

The slack without buffers is an estimate. It counts the wire into a buffer as
removable, while without the buffer its driver would still drive a wire to the
endpoint, so it reads low. Against the ECO session's own timing before its
repair it reads 1.9 ps low at ``account_last_q`` (+7.7 against +9.6 ps) and
2.7 ps low at ``component_stream[2].end_q[4]`` (+8.6 against +11.3 ps). At
``u_lane1.u_res_in.frame_error_q``, whose ECO buffer takes 35.3 ps with the
wire of a shared net behind it, it reads +7.4 ps where the session had more
than +22.8 ps. The three ECO buffers that the tables put under the ECO margin
rest on that estimate, and on the session's own timing only one was.

A buffer is judged on the single worst path through it, so a buffer that also
serves a second endpoint is counted once. The margins are those of
``flow/settings.tcl`` at commit e402ff2. The trials of
the ECO were neither taken on to the shift pass and the finish stage nor
signed off, and the sign-off was not run on this accounting.
