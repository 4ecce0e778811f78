Metal-only change: the commit-done flag
=======================================

Release 1.2 adds ``COMMIT_DONE`` (``STATUS`` bit 6) and its interrupt enable
(``IRQ_ENABLE`` bit 3) to the base layout in M2 to M4 and the vias V1 to V3,
on spare cells alone. The RTL and bench changes are ``eco/rtl.patch`` and
``eco/tb.patch``, the layout change is ``eco/layout_patch.tcl``, and ``make
eco-layout`` runs the stage on the base's final database. Figures below are
from the working tree at 8 threads, on the base whose final DEF has the
recorded SHA-256 (record "Spare cells in the base").

The patch on the base netlist
-----------------------------

The read data register's bits 6 and 3 and the interrupt already take large
cones in the base (bit 3 reads ``WORDS``, the product of the slice size and
the bits per pixel). The patch keeps their next-state nets and ORs one term
into each. Every other input is a net that the base already has: the
synchronized ``presetn`` and power-on, ``COMMIT_PENDING`` as the XOR of the
request and the synchronized acknowledge, the buffered byte strobe 0 and
write data bits 6 and 3, the decodes of ``STATUS`` and ``IRQ_ENABLE``, the
write enable of ``IRQ_ENABLE`` with its reset term, and the read strobe of the
setup phase. Each is named in ``eco/layout_patch.tcl``. The new registers
follow the base's own forms: the previous pending state has the structure of
the switch's busy register, and the enable that of bits 0 to 2.

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Gates
   * - previous pending state
     - 1
     - NOR2 (hold without power-on), AO22 (reset ? held : pending)
   * - ``COMMIT_DONE``
     - 1
     - NAND2 (strobe and bit 6), NOR2 (clear), NOR2 (keep), NOR2 (set on the
       fall), AO22 (out of reset)
   * - ``IRQ_ENABLE`` bit 3
     - 1
     - AND2 (data out of reset), INV (value), AO22 (write or hold)
   * - read data bits 6 and 3
     -
     - NAND2 and NOR2 for each read term, OR2 into each next state
   * - ``apb_irq``
     -
     - NOR2 (flag and enable), OR2 into the port buffer's input
   * - total
     - 3
     - 18

Equivalence of the final netlist with the patched RTL's netlist proves the
derivation (sign-off ``equiv``), and the ``rtl`` check passes against the
patched RTL.

Spares used
-----------

The stage takes, for each gate, the nearest free spare of a kind that can
serve it, measured from the base cells that it connects. A two-input NOR may
sit on an ``AOI22`` and an OR on an ``AO22``, whose second pair stays on the
group's high tie.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Serves
     - Output net
     - Place (um)
   * - ``spare_g24_flop0``
     - ``SDFHx1``
     - register ``commit_pending_seen_q``
     - ``eco_seen_n``
     - 90.4, 11.2
   * - ``spare_g47_flop1``
     - ``SDFHx1``
     - register ``commit_done_q``
     - ``eco_done_n``
     - 86.4, 6.3
   * - ``spare_g24_flop1``
     - ``SDFHx1``
     - register ``irq_enable_q[3]``
     - ``eco_enable3_n``
     - 91.7, 11.2
   * - ``spare_g48_aoi0``
     - ``AOI22x1``
     - NOR2 ``seen_keep``
     - ``eco_seen_keep``
     - 88.9, 16.6
   * - ``spare_g48_ao0``
     - ``AO22x1``
     - AO22 ``seen_next``
     - ``eco_seen_d``
     - 88.0, 16.6
   * - ``spare_g47_nand0``
     - ``NAND2x1``
     - NAND2 ``done_strobe``
     - ``eco_done_strobe_n``
     - 90.7, 6.1
   * - ``spare_g47_aoi0``
     - ``AOI22x1``
     - NOR2 ``done_clear``
     - ``eco_done_clear``
     - 88.9, 6.3
   * - ``spare_g47_nor1``
     - ``NOR2x1``
     - NOR2 ``done_keep``
     - ``eco_done_keep``
     - 84.9, 6.9
   * - ``spare_g25_aoi0``
     - ``AOI22x1``
     - NOR2 ``done_set``
     - ``eco_done_set``
     - 92.7, 32.3
   * - ``spare_g24_ao0``
     - ``AO22x1``
     - AO22 ``done_next``
     - ``eco_done_d``
     - 92.2, 11.5
   * - ``spare_g47_and0``
     - ``AND2x2``
     - AND2 ``enable_data``
     - ``eco_enable3_data``
     - 85.9, 6.9
   * - ``spare_g24_inv0``
     - ``INVx1``
     - INV ``enable_value``
     - ``eco_enable3_q``
     - 91.5, 11.5
   * - ``spare_g47_ao0``
     - ``AO22x1``
     - AO22 ``enable_next``
     - ``eco_enable3_d``
     - 87.8, 6.3
   * - ``spare_g47_nand1``
     - ``NAND2x1``
     - NAND2 ``status_read``
     - ``eco_status_read_n``
     - 82.9, 6.6
   * - ``spare_g47_nor0``
     - ``NOR2x1``
     - NOR2 ``status_bit``
     - ``eco_status_bit6``
     - 83.9, 6.3
   * - ``spare_g47_or0``
     - ``OR2x2``
     - OR2 ``read_bit6``
     - ``eco_prdata6_d``
     - 87.2, 6.6
   * - ``spare_g46_nand0``
     - ``NAND2x1``
     - NAND2 ``enable_read``
     - ``eco_enable_read_n``
     - 81.1, 6.1
   * - ``spare_g24_nor0``
     - ``NOR2x1``
     - NOR2 ``enable_bit``
     - ``eco_enable_bit3``
     - 89.3, 11.7
   * - ``spare_g46_ao0``
     - ``AO22x1``
     - OR2 ``read_bit3``
     - ``eco_prdata3_d``
     - 77.9, 6.6
   * - ``spare_g24_nor1``
     - ``NOR2x1``
     - NOR2 ``irq_term``
     - ``eco_irq_term``
     - 89.9, 11.5
   * - ``spare_g24_or0``
     - ``OR2x2``
     - OR2 ``irq_out``
     - ``eco_irq``
     - 91.7, 11.5

The three registers join chain 15 between ``u_regs.commit_blocks_q[10]`` and
``u_regs.commit_words_q[6]``, both on ``pclk``, and take that link's clock
net (``clknet_leaf_3__011133_``) and scan enable. No lockup latch is needed.
``spare_g25_aoi0`` lies 20 um north of the rest, because the ``AOI22`` and
``NOR2`` spares nearer to the pending state's XOR were taken first.

.. figure:: ../doc/images/change.png
   :width: 50%

   The change's new nets and spares, highlighted, at the south edge west of
   a register file of lane 1, from x = 74 to 98 um and y = 0 to 36 um.

Routing in a scratch session
----------------------------

The stage routes 47 nets: 21 new nets, 11 nets that lost a pin (the seven tie
nets of the used spares, the two old next-state nets of the read data, the
interrupt's old net and the chain link's net), routed again whole, and 15
base nets that only gained pins. The first try routed a gaining net from its
new pins to its nearest old pin, with the net's own wiring held as special
wiring of the same net. The router found no access point for that pin
under the held via. A second try moved the old pins to a held copy of
the net and gave the branch an end on the net's own M2 to M4 wire nearest
to the new pins. It routed in 14 s at 8 threads with 54,301 nets held, and
the only markers were where a branch meets the held copy of its own net:

.. code-block:: text

   eco route: 54301 nets held as special wiring, 1199351 shapes, 47 nets to route
   eco route: 115 markers after detailed routing, held wiring included
   splice: 21 new nets, 11 routed again, 15 branches (25 segments over their anchors left out); 115 markers where a branch meets its own held wiring set apart, no other marker

A first splice kept the router's own wire over each anchor, and the rule
check of the spliced layout found 25 overlaps of a net with itself. The
splice now leaves out wire segments that lie inside their anchor, and the
check of the whole routed layout finds nothing:

.. code-block:: text

   eco finish: 0 markers in the rule check of the routed layout

Frozen layers
-------------

The sign-off's ``[frozen]`` check first ran with M1 among the held layers,
and failed only there:

.. code-block:: text

   fail layer/M1: 43 changes: _013797_ (VIA12 new at 81.135 6.057), _013932_ (VIA12 new at 87.939 16.659), ...

The check counts each V1 via (``VIA12``) on M1, and every new pin
connection lands one. The configuration therefore holds M5 to M9 and V4 to
V8, and ``make eco-masks`` compares the two GDS files mask by mask, M1
included:

.. code-block:: text

   layer    added    added_um2  removed  removed_um2
   M1           0       0.0000        0       0.0000  frozen
   V1          73       0.0237       52       0.0168
   M2         139       1.1260       56       0.2966
   V2         233       0.0755       64       0.0207
   M3         207       3.8494       38       0.1764
   V3         198       0.0855       24       0.0104
   M4          97       2.8523        6       0.1401
   V4 to M9     0       0.0000        0       0.0000  frozen
   PASS mask difference: M1 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 unchanged as drawn

The via landings lie inside the cells' M1 pins, so M1 as drawn does not
change: the change costs the six masks V1 to M4 and no other. The comparison
fails when M2 is named frozen (``make eco-masks-selftest``). It takes about
five minutes on one core.

Timing and clocks
-----------------

The change is in the ``pclk`` domain, whose period is 10 ns, and adds no path
near the worst. Every mode at SS and FF on extracted wires (``eco/finish.tcl``):

.. code-block:: text

   eco finish: functional, slow corner, worst setup slack 76.6 ps
   eco finish: functional, fast corner, worst hold slack 8.7 ps
   eco finish: shift, fast corner, worst hold slack 5.1 ps

The longest path through the change ends at ``prdata_q[3]`` 660 ps after
``scan_mode`` through the read strobe, three spares and the register's input,
against the 5 ns bound of the APB inputs. ``make eco-clocks`` compares the
insertion and skew of every domain, mode and corner with the base's: the
largest change is 1.8 ps of skew on ``pclk`` at SS (1.9 ps of latest arrival
under ``scan_clk``), where ``spare_g47_flop1`` is now the latest pin, against
a limit of 2 ps. The other domains move by 0.1 ps at most.

Scan
----

``make eco-scan-shift`` shifts every chain of the changed netlist: chain 15
holds 650 flops and the three new registers, and every chain shifts as
traced.

Rate switch
-----------

The rate-switch bench reads ``STATUS`` after each resume with every bit
compared. On the changed netlist its first commit sets ``COMMIT_DONE``, so
whole sign-off run 12 failed ``make eco-rate-switch`` at both phase sets:

.. code-block:: text

   FAIL run: STATUS after resume: 0x00c reads 0x00000070, expected 0x00000030 under 0xffffffff at 985.394 ns

The change's test patch now gives that bench the flag: once the commit is
no longer pending, it expects ``COMMIT_DONE`` and clears it. ``make
eco-rate-switch`` runs the patched bench on the changed netlist and passes
both phase sets. On the base's netlist the patched bench fails at the flag
(``COMMIT_DONE after the commit: 0x00c reads 0x00000000, expected
0x00000040``), and ``make rate-switch`` keeps the unpatched bench for the base.

