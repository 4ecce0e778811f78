Sapele-ESM interface
====================

The block has two residual ports on the west edge, two link ports on the east
edge, an APB4 register port on the south edge, and clock, reset and scan pins.
The coding and framing that these ports carry are defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_a``, ``clk_b``
     - in
     - 1
     -
     - core clock sources, high and low rate
   * - ``lnk_a``, ``lnk_b``
     - in
     - 1
     -
     - link clock sources, high and low rate
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``core_rst_n``, ``link_rst_n``, ``presetn``
     - in
     - 1
     - async
     - domain resets, active low
   * - ``res0_valid``, ``res1_valid``
     - in
     - 1
     - core
     - beat valid
   * - ``res0_ready``, ``res1_ready``
     - out
     - 1
     - core
     - beat accepted when valid and ready are high at a rising edge
   * - ``res0_slice_start``, ``res1_slice_start``
     - in
     - 1
     - core
     - first beat of a slice
   * - ``res0_data``, ``res1_data``
     - in
     - 192
     - core
     - residual ``i`` in bits ``12i+11`` to ``12i``, two's complement
   * - ``res0_header``, ``res1_header``
     - in
     - 16
     - core
     - header and mode bits of the beat
   * - ``dsi0_valid``, ``dsi1_valid``
     - out
     - 1
     - link
     - word valid
   * - ``dsi0_ready``, ``dsi1_ready``
     - in
     - 1
     - link
     - word taken when valid and ready are high at a rising edge
   * - ``dsi0_last``, ``dsi1_last``
     - out
     - 1
     - link
     - last word of a slice
   * - ``dsi0_data``, ``dsi1_data``
     - out
     - 64
     - link
     - mux word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - always high, no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error response
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high, level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, scan mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, low until scan insertion

Lane 0 drives the ``res0_*`` and ``dsi0_*`` ports and lane 1 the ``res1_*``
and ``dsi1_*`` ports. The lanes are identical and independent, apart from the
shared configuration, clocks and resets.

``dsi*_data`` and ``dsi*_last`` are 0 in every cycle in which ``dsi*_valid``
is low. Once ``dsi*_valid`` is high it stays high, with the same word, until
the word is taken. ``res*_valid`` may fall before its beat is taken.
``apb_prdata`` is 0 outside the access phase of a read.
``apb_pslverr`` is high only in the access phase of an access that fails.

The ten register files are in no scan chain. In shift each of their clock
pins passes ``scan_clk`` only in cycles in which the logic that the chains
drive enables the write or read (specification, Register-file clock gates), so
their contents after a scan test are undefined, as they were before.

Registers
---------

Registers are 32 bits wide at word addresses. An access to any other address
completes with ``apb_pslverr`` high, writes nothing and reads 0. Byte strobes
select the bytes written. Reserved bits read 0 and ignore writes. A write to
``ID``, to ``WORDS`` or to a read-only bit completes without ``apb_pslverr``
and changes nothing.

The reset column gives the value after power-on. The ``presetn`` column says
what ``presetn`` alone does. It resets the staged configuration, so a
``COMMIT`` after it commits the reset values unless ``BPP`` and ``SLICE`` are
written again, and it keeps the committed configuration that the lanes use.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - ``presetn``
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45534D01
     -
     - block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - a pending commit stays pending
     - bit 0 ``COMMIT``, bit 1 ``RESUME``; write 1 to act, reads 0
   * - 0x008
     - ``RATE``
     - RW
     - 0
     - kept
     - bit 0 ``RATE``: 0 high, 1 low; reads the core mux's source in use
       (``CORE_RATE``)
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - W1C bits cleared, RO bits kept
     - see below
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - reset
     - bit 0 switch done, bit 1 over-size, bit 2 framing error, bit 3 commit
       done
   * - 0x020
     - ``BPP``
     - RW
     - 128
     - reset
     - bits 7:0 ``BPP_X16``, bits per pixel in sixteenths, 64 to 192
   * - 0x024
     - ``SLICE``
     - RW
     - 0x006C_0F00
     - reset
     - bits 11:0 ``WIDTH`` in pixels (multiple of 8, 64 to 3840), bits 24:16
       ``HEIGHT`` in lines (even, 2 to 256)
   * - 0x028
     - ``WORDS``
     - RO
     - 51840
     - reset
     - bits 17:0, the slice size ``W`` in words of the staged configuration

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``SWITCH_DONE``
     - W1C
     - both muxes have switched; set once a switch
   * - 1
     - ``PAUSED``
     - RO
     - the ports are held idle after a switch until ``RESUME``
   * - 2
     - ``SWITCH_BUSY``
     - RO
     - a switch is in progress, from the ``RATE`` write that starts it until
       ``PAUSED`` is set, so ``SWITCH_BUSY`` or ``PAUSED`` reads 1 until
       ``RESUME``
   * - 3
     - ``COMMIT_PENDING``
     - RO
     - a commit is not yet loaded by both lanes
   * - 4
     - ``CORE_RATE``
     - RO
     - source in use by the core mux, 0 A, 1 B
   * - 5
     - ``LINK_RATE``
     - RO
     - source in use by the link mux, 0 A, 1 B
   * - 6
     - ``COMMIT_DONE``
     - W1C
     - both lanes have loaded a commit; set in the cycle in which
       ``COMMIT_PENDING`` falls
   * - 8, 9
     - ``OVER_SIZE0``, ``OVER_SIZE1``
     - W1C
     - a slice of lane 0 or 1 requested more than ``W`` words
   * - 10, 11
     - ``FRAME_ERR0``, ``FRAME_ERR1``
     - W1C
     - a beat of lane 0 or 1 was dropped, or a slice start ignored

``apb_irq`` is high while a status flag of bits 0, 6, 8 to 9 or 10 to 11 is
set and its enable in ``IRQ_ENABLE`` (bit 0, 3, 1 or 2) is set.

``COMMIT_DONE`` is set at the
end of the pclk cycle in which ``COMMIT_PENDING`` falls, so a read whose setup
phase falls in that cycle shows both bits clear. Software that polls for the
end of a commit reads ``COMMIT_DONE``, or waits for ``apb_irq`` with bit 3 of
``IRQ_ENABLE`` set, and then writes 1 to bit 6 with byte strobe 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of ``BPP`` or ``SLICE`` whose value after its byte strobes is out
       of range
     - ``apb_pslverr``, register unchanged
   * - write of ``BPP`` or ``SLICE`` while ``COMMIT_PENDING``
     - taken into the staged configuration; the pending commit keeps the
       values that it was given
   * - ``COMMIT`` while ``COMMIT_PENDING``
     - ``apb_pslverr``, ignored
   * - ``COMMIT`` while ``COMMIT_PENDING``
     - the refused write does not set ``COMMIT_DONE``; the flag is set once,
       when both lanes have loaded the pending commit
   * - ``COMMIT`` during a slice
     - each lane loads it once the slice's last beat is taken; the slice
       keeps its configuration and word count to its last word
   * - write of ``RATE`` with the requested value outside a switch or pause
     - no effect
   * - write of ``RATE`` while ``SWITCH_BUSY`` or ``PAUSED``, whatever its
       value and byte strobes
     - ``apb_pslverr``, ignored
   * - ``RESUME`` while not ``PAUSED``
     - no effect
   * - ``COMMIT`` and ``RESUME`` in one write
     - both act, unless ``COMMIT_PENDING`` refuses the write whole
       (``apb_pslverr``)
   * - a flag set by hardware in the cycle in which software clears it
     - the flag stays set
   * - ``COMMIT_PENDING`` falls in the cycle in which software clears
       ``COMMIT_DONE``
     - ``COMMIT_DONE`` stays set
   * - ``presetn`` at any cycle around a ``COMMIT`` write
     - the commit is lost to the reset or taken whole, and each lane loads
       the old or the new configuration
   * - ``presetn`` while a commit is pending
     - ``COMMIT_DONE`` and bit 3 of ``IRQ_ENABLE`` are cleared. If both lanes
       load the commit while ``presetn`` is asserted, ``COMMIT_DONE`` is set
       at the end of the first cycle after the reset is released, and
       ``apb_irq`` rises once bit 3 of ``IRQ_ENABLE`` is written again
   * - any reset during a switch or a pause
     - the switch completes and the pause holds; see the specification
   * - ``COMMIT`` during a switch or a pause
     - lanes between slices load it while the switch or pause goes on, and
       ``COMMIT_DONE`` is set as at any other time; ``SWITCH_DONE`` and
       ``COMMIT_DONE`` are cleared each on its own
   * - ``link_rst_n`` while a slice's tail of zero words is sent
     - the tail is dropped with the rest of the slice
   * - ``dsi*_ready`` low at a slice end
     - the last word is held; the next slice's words follow it
   * - ``res*_valid`` at the first cycle after a reset
     - taken if ``res*_ready`` is high; ready may be high from that cycle
   * - APB transfer whose access phase is out of reset and whose setup phase
       is in the last cycle of reset, as for the first transfer after
       ``presetn`` rises
     - takes effect like any other
   * - APB access phase while the APB domain is in reset
     - ``apb_pslverr``, writes nothing, reads 0
