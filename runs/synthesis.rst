Synthesis at 8 and 12 samples a cycle
=====================================

The complete RTL was synthesized at both settings of ``SAMPLES_PER_CYCLE``,
so that the setting can be chosen from the cell counts. Both runs used commit
368b316 (RTL last changed in f1271be), the slow-corner Liberty of the LVT, RVT
and SLVT cells, the register files' typical view and the flow constraints
``constraints/sapele_esm_flow.sdc``, on 8 threads:

.. code-block:: sh

   make synth
   make synth SAMPLES_PER_CYCLE=12 SYN_DIR=build/syn/spc12

Results
-------

Logic cells count every standard cell but buffers and tie cells, so
inverters, the clock gates and the mux OR cells are included. The cell count
includes the ten register files, and the SLVT share is taken over the
standard cells alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 samples a cycle
     - 12 samples a cycle
   * - All cells
     - 48,091
     - 62,216
   * - Logic cells without buffers
     - 48,026
     - 62,096
   * - Buffers
     - 53
     - 108
   * - Flops
     - 10,486
     - 12,118
   * - SLVT cells
     - 735 (1.5%)
     - 982 (1.6%)
   * - Cell area (um2)
     - 9,610
     - 11,334
   * - Estimated slack at 888.9 ps (ps)
     - +2
     - +3
   * - CPU time (s)
     - 24
     - 31

Synthesis reported the clock met at both settings by its estimate of the
layout, with these latest paths::

   8:  u_lane0.u_pack.component_stream[3].position_q[0] to u_lane0.u_pack.component_stream[3].bits_q[4]
   12: u_lane1.u_coder.c1_width[1] to u_lane1.u_coder.c2_a_length[6]

Its own timing of the netlist with ideal clocks, wires by fan-out and no
repair gives a worst slack of -144 ps at 8 and -160 ps at 12. These paths are
for placement and repair to close, and neither figure is a layout result.

At 8 samples a cycle the count is 4% under the planned 50,000 cells, and at 12
it is 24% over. Both lie well inside the size limit of sign-off.
The synthesized netlist at 8 samples a cycle was proved equal to the RTL by
the equivalence check (exit 0). The netlist at 12 was not checked, placed or
simulated.
