Sapele-ESM specification
========================

Sapele-ESM is a two-lane VDC-M entropy coder and substream multiplexer for an
XR display SoC. It sits between the encoder's mode-decision block and two MIPI
DSI-2 controllers, one lane for each 3840x3840 panel. Each lane codes one
panel's quantized residuals into four substreams, orders the substreams' 64-bit
words as the decoder will request them, and hands the words to its DSI
controller on the link clock. The block is one flat level, ``sapele_esm``, in
ASAP7 at 1.125 GHz, with ten SRAM macros. The ports and registers are given in
the interface description.

Terms
-----

A *block* is 8x2 pixels of three components. A *beat* is one transfer on the
residual port and carries one component of one block: sixteen signed 12-bit
residuals and 16 header bits. A block is three beats in component order 0, 1,
2. A *slice* is a rectangle of ``N = (slice_width / 8) * (slice_height / 2)``
blocks, coded and framed on its own. Bits per pixel are held in sixteenths, so
``bpp_x16`` is also the budget of one block in bits (16 pixels a block).

Group code
----------

Each component of a block is coded on its own.

If all sixteen residuals are zero, the component code is the single bit ``1``
(the skip flag). Otherwise it is the bit ``0`` followed by four group codes.
Group ``g`` (0 to 3) holds residuals ``4g`` to ``4g+3``, where residual ``i``
lies in beat data bits ``12i+11`` down to ``12i``.

The width ``w`` of a group is the smallest value from 0 to 12 for which every
residual ``r`` of the group satisfies ``-2^(w-1) <= r <= 2^(w-1) - 1``. Width
0 means that the four residuals are zero. A value of -1 fits in one bit and a
value of +1 needs two.

A group code is a unary prefix of ``w`` ones and one zero, followed by the four
residuals in order ``4g`` to ``4g+3``, each as a ``w``-bit two's complement
number with its most significant bit first. A group code is ``5w + 1`` bits, so
a component code is at most ``1 + 4 * 61 = 245`` bits.

Every field is written most significant bit first into its substream.

Substreams
----------

A lane writes four substreams. Substream 0 carries header and mode bits, and
substream ``c + 1`` carries component ``c``. For block ``k`` of a slice
(``k`` from 0), bits are appended in this order:

#. Substream 0: the 16 header bits of beat 0 (``header[15]`` first), then of
   beat 1, then of beat 2, which is 48 bits.
#. Substream ``c + 1``: the component code of beat ``c``.
#. The budget padding ``pad_k`` zero bits, in substream 0 only.
#. The request fill ``Z_k(s)`` zero bits, in each substream.

After the last block of the slice, the end fill ``E(s)`` zero bits follow in
each substream. The padding and fill rules are below. The decoder repeats them
from the sizes that it parses, so it skips exactly these bits.

Substream ``s`` is cut into 64-bit words. Word ``i`` holds bits ``64i`` to
``64i + 63`` of the substream, the earlier bit in the more significant place,
so the first bit of a substream is bit 63 of its word 0.

Decoder model
-------------

The decoder keeps one funnel shifter for each substream. Its fullness ``F(s)``
is the number of bits requested for ``s`` but not yet consumed. The largest
syntax element ``MAXSE`` of any substream in one block is 245 bits. In
substream 0 a block takes 48 header bits and at most 141 bits of padding (see
below), which is within 245, so one value serves all four substreams.

Let ``P_k(s)`` be the number of bits in substream ``s`` up to and including the
fill after block ``k`` (so ``P_{-1}(s) = 0``). The count of requested bits
after the decoder has parsed block ``k`` is

.. math::

   R_k(s) = 64 \lceil (P_k(s) + 245) / 64 \rceil

with ``R_{-1}(s) = 256``, the initial fill. ``R_k(s)`` never falls, because
``P_k(s)`` never falls.

The decoder requests words in *steps*. Step -1 is at the slice start and asks
for four words of each substream. Step ``k``, for ``k`` from 0 to ``N - 2``,
follows the parse of block ``k`` and asks for
``n_k(s) = (R_k(s) - R_{k-1}(s)) / 64`` words of each substream. Within a step
the words are requested in substream order 0, 1, 2, 3, and within a substream
in word order. ``n_k(s)`` is at most 4. No step follows the last block.

Before block ``k`` is parsed, ``F(s) = R_{k-1}(s) - P_{k-1}(s)``, which is at
least 245, so every element of block ``k`` is in the shifter when it is parsed.
The reference model's decoder checks this before each parse.

Request fill and delay
----------------------

The multiplexer emits a word only once it has been coded, and it runs ``D = 24``
blocks behind the coder. Words that a nearly empty substream (skip flags, one
bit a block) cannot fill in that time are completed with zero bits. With
``P'_k(s)`` the bit count of substream ``s`` through block ``k`` before its
padding and fill, and ``j = k - D``:

.. math::

   Z_k(s) = \max(0, R_j(s) - P'_k(s))

for ``s`` from 1 to 3, and for ``j >= -1``; for ``j < -1``, ``Z_k(s) = 0``.
Substream 0 takes its padding first: ``Z_k(0) = max(0, R_j(0) - P'_k(0) -
pad_k)``. After the fill, ``P_k(s) >= R_{k-D}(s)``, so every word requested up
to step ``k - D`` exists once block ``k`` is coded.

All of ``pad_k``, ``Z_k(s)`` and ``R_k(s)`` are computed in the pack stage as
soon as block ``k`` has been coded. Only the word reads lag, so the fill does
not wait for the multiplexer and a stalled link does not delay it. The pack
stage keeps ``R_j(s)`` for the last ``D + 1`` steps.

After the last block ``N - 1`` (its padding and fill included), each substream
gets ``E(s) = R_{N-2}(s) - P_{N-1}(s)`` zero bits, with ``R_{-1}`` for a slice
of one block. ``E(s)`` is never negative, because ``F(s)`` was at least 245
before the last block was parsed. Each substream then holds exactly
``R_{N-2}(s)`` bits, a whole number of words, and every request of the slice
is answered. No request is left pending at a slice end, and the next slice
starts from empty shifters.

Substream 0 never needs the fill, because its 48 header bits a block carry it
past ``R_{k-24}(0)``, which is at most ``P_{k-24}(0) + 308``.

A balance FIFO holds at most ``(D + 1) * 245 + 308 = 6,433`` bits whatever the
data, against its 8,192.

Budget padding
--------------

Substream 0 is padded block by block so that the coded slice stays close to its
size. After the component fill of block ``k``:

.. math::

   T_k = P'_k(0) + \sum_{s=1}^{3} P_k(s), \quad
   B_k = (k + 1) \cdot bpp\_x16 - 1280, \quad
   pad_k = \max(0, B_k - T_k)

Because ``T_{k-1} + pad_{k-1} >= B_{k-1}`` and a block is at least 51 bits (48
header bits and three skip flags), ``pad_k`` is at most ``bpp_x16 - 51``, which
is 141 at the largest setting of 192. The margin of 1,280 bits covers the end
fill of four substreams (up to 308 bits each), so a slice that meets its budget
ends at most about ten words below its size.

Slices
------

A slice's size is ``W = ceil(N * bpp_x16 / 64)`` words. The lane sends the
words of a slice in request order: step -1, then steps 0 to ``N - 2``. If fewer
than ``W`` words were requested, zero words follow until there are ``W``.
``dsi*_last`` is set on word ``W``. A slice that requests more than ``W`` words
is sent whole, with ``dsi*_last`` on its final requested word, and sets the
lane's over-size flag in the status register.

The upstream rate control keeps a slice within its size, counting the
padding and fill bits. The fill sets a floor under the coded size, because a
component substream grows by at least 256 bits every 24 blocks once its fill
starts, so a block costs at least about 80 bits. An all-zero slice therefore
exceeds its size at ``bpp_x16`` of 80 or less and fits at 88 or more, and so
do small slices at low rates. Such slices are sent whole and flagged. The lane adds no padding beyond the rule above and the
zero words of the tail.

``res*_slice_start`` marks the first beat of a slice. A lane that has no slice
in progress drops beats until one with ``res*_slice_start`` arrives, and sets
its framing-error flag for each dropped beat. A slice ends after its ``3N``-th
beat. A ``res*_slice_start`` on any other beat of a slice is ignored and sets
the framing-error flag.

Configuration
-------------

Software writes the staged configuration (bits per pixel and slice geometry)
and then commits it. Each lane loads a committed configuration as soon as it
has no slice in progress. A slice is in progress from its start beat until its
``3N``-th beat is taken, so a lane can load a commit while the slice's words
are still multiplexed. A slice uses the configuration that it started with to
its end, including its word count ``W`` on the link side, which travels with
the slice's first word. A commit that arrives while a slice is coded or
multiplexed therefore changes only later slices.

Pipeline
--------

Samples coded per cycle set the lane's rate. The design parameter
``SAMPLES_PER_CYCLE`` is 8 or 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - R
     - ``esm_res_in``
     - accept a beat, present the next groups in component order
   * - C1
     - ``esm_group_coder``
     - group widths from the largest magnitude
   * - C2
     - ``esm_group_coder``
     - prefix and residuals at that width, code length
   * - P1
     - ``esm_pack``
     - join the cycle's group codes into one code and length for each
       substream, and the block's padding and fill
   * - P2
     - ``esm_pack``
     - each substream's bit-offset update and funnel shift into its window,
       and the request-fill decision for the codes in P1
   * - P3
     - ``esm_pack``
     - merge into the word-assembly register, full words to the word queue
   * - W
     - ``esm_bfifo``
     - write one word into the substream's balance FIFO
   * - M1 to M3
     - ``esm_ssm``
     - request order, SRAM read, registered read data, output FIFO write
   * - L
     - ``esm_ofifo``, ``esm_link_out``
     - asynchronous FIFO read on the link clock, registered ``dsi*`` outputs

At 8 samples a cycle the coder takes two groups a cycle, so a beat takes two
cycles and a block six. At 12 it takes three groups a cycle, groups of two
components can share a cycle, and a block takes four.

The residual input keeps the last, second-to-last and fill flags of the block
in progress in registers, and tags each beat with them as it is accepted. The
block counters are updated in the cycle after the beat that moves them, and
the flags of the next block are taken from counts that settled a cycle
earlier. No counter is loaded from the residual port, so a port signal passes
only a few gates before it reaches a register.

A component's codes always take two cycles, and the second part always comes
on lane A. The one-cycle loop of the offset update in P2 is the addition of a
registered code length to the substream's bit offset. Whether the request
fill follows a component is decided in the cycle before its second part
reaches P2, from the registered offset and the lengths of both parts. The
number of words that an update completes comes from the registered offset and
length.

All complete words that hold a block's bits are written into the balance FIFOs
within 10 cycles of the acceptance of the block's last beat, and its remaining
bits are in the word-assembly registers. Padding and fill after the block are
not the block's bits. An assertion in the lane checks this bound at both
settings. The schedule behind the beat buffer does not depend on the data. At
8 samples a cycle the last codes of a block reach P2 five cycles after its
last beat is accepted, their complete words enter the word queue in the next
cycle, and the queue writes one word a cycle into the balance FIFO. The front
unit bench measures a worst case of 10 cycles at both settings. Deciding the
fill a cycle ahead and updating the counters a cycle late added no cycle to
this path, and the worst case was 10 cycles before these changes as well.

Throughput at six cycles a block is 3.0 Gpixel/s at 1.125 GHz while the coded
data fits the link: 64 bits at 500 MHz carry 10.6 bits per pixel at that rate.
At 12 samples a cycle a block takes four cycles (4.5 Gpixel/s) and the link
bounds the rate above 7.1 bits per pixel.

Flow control
------------

Backpressure is lossless. ``res*_ready`` is low while the coder is busy with
the current beat, while any balance FIFO holds more words than its capacity
less the words that the beats in flight can still add, while the request queue
or the output FIFO has no room for a block, during a reset and during a rate
switch. A stalled link therefore stops the residual port and loses nothing.
Balance FIFO overflow is an assertion.

Multiplexer and output FIFO
---------------------------

The pack pushes each request step into the multiplexer's request queue of 40
entries as soon as it has computed the step. The multiplexer takes one step at
a time and issues its words from the balance FIFOs in request order, one word a
cycle, as each word becomes available. It loads the next queued step in the
cycle in which the current step issues its last word. An issued word is read
in M2 and held in M3. It is written into the output FIFO of 64 words only
when the next word reaches M2 or the slice's last step has marked it as the
last word, because its last flag is not known before. The output FIFO's output
stage holds one more word on the link side.

Last flag
~~~~~~~~~

The last word of a slice is the last word of its last step. A last step that
requests no word (an empty last step) passes the flag to the word issued before
it. That word is normally still in M2 when the empty step is loaded, and the
flag moves with it into M3. If the empty step is loaded after the word has
moved on, the multiplexer sets the flag on the word waiting in M3.

The lane never loads an empty last step that late. If step ``N - 2`` is empty,
``R_{N-2}(s) = R_{N-3}(s)`` in every substream. Step ``N - 3`` then requests at
least one word of substream 0, because two blocks add at least 96 header bits
to it and so ``R_{N-2}(0) > R_{N-4}(0)``. The last of these words ends at bit
``R_{N-2}(0)``, at least 245 bits past ``P_{N-2}(0)``, while block ``N - 1``
adds at most 48 header bits and 141 bits of padding to substream 0. The word
is therefore completed by the end fill. Substream 0 is issued first within a
step, so the last word of step ``N - 3`` is issued only after that end fill
has reached the balance FIFO.

The pack pushes a block's step three cycles after the block's header enters
it, and starts the end fill two cycles after the last block's header enters
it. Headers of consecutive blocks are at least one block apart, four cycles at
12 samples a cycle and six at 8. The fill's first word then needs three cycles
to become readable in the balance FIFO. Step ``N - 2`` is therefore in the
request queue at least five cycles (seven at 8 samples a cycle) before the
last word of step ``N - 3`` can be issued, and the empty step always finds that
word in M2. The branch for a word in M3 is kept so that the multiplexer closes
a slice correctly for any timing of steps and words at its own ports. The
multiplexer's unit bench drives such late steps.

Slice-size record
~~~~~~~~~~~~~~~~~

The output FIFO keeps the word count ``W`` of each slice in a record of four
entries. An entry is written with the slice's first word and is released when
the link side takes that word from the output stage. The record's pointers
cross between the clocks in Gray code, through synchronizers of the same delay
as those of the FIFO's pointers. The multiplexer holds a slice's first word in
its balance FIFO while all four entries are in use.

Each entry in use, as the core sees it, therefore belongs to a first word among
the words that the FIFO counts as used and the word in its output stage, which
are at most 65 consecutive words. The smallest slice has eight blocks (a width
of 64 pixels and a height of 2 lines). It requests 16 words in step -1 and six
more of substream 0 by step 6, since ``R_6(0)`` is at least
``64 * ceil((7 * 48 + 245) / 64) = 640`` bits, so every slice writes at least
22 words. Four first words span at least ``3 * 22 + 1 = 67`` words, and at most
three entries are in use. None of these figures depends on
``SAMPLES_PER_CYCLE``, so three entries are needed at 8 and at 12 samples a
cycle. Three are reached, for example, by slices of eight blocks behind a
stalled link.

The record has four entries, the next power of two, because the Gray-coded
pointers wrap correctly only at a power of two. In the lane the hold on a
first word never acts. It is kept because the multiplexer's ports also accept
slices of step -1 alone, 16 words, which fill the record. Without the guard
the record would still not overflow on such slices, but only by one word. A
first word is written only once the word after it has been issued, so a fifth
first word and the word after it span at least ``4 * 16 + 2 = 66`` words from
the oldest first word in use, against the 65 of the FIFO and its output stage.
A record synchronizer that resolved a cycle after the FIFO's would remove that
word of margin. The multiplexer's unit bench holds first words on a full record
with such slices.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Reaches
   * - ``clk_a``
     - 1.125 GHz
     - 888.9 ps
     - core mux, high rate
   * - ``clk_b``
     - 562.5 MHz
     - 1777.8 ps
     - core mux, low rate
   * - ``lnk_a``
     - 500 MHz
     - 2000 ps
     - link mux, high rate
   * - ``lnk_b``
     - 250 MHz
     - 4000 ps
     - link mux, low rate
   * - ``pclk``
     - 100 MHz
     - 10 ns
     - APB registers
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - every scanned flop in shift

The frequencies are the highest at which each clock runs. A core or link
clock may run slower, down to 100 MHz, and ``pclk`` runs at 50 to 100 MHz. The
function stays the same, and throughput falls with the core or link clock.

Each framing-error and over-size event crosses to ``pclk`` as a toggle held
for 32 cycles of its source clock, and its status flag is set only when the
toggle's synchronizer sees the level change. A ``pclk`` period must be shorter
than 32 periods of the fastest core source (23.7 ns for ``clk_a`` at 1.35 GHz,
integration notes, Speed grades), or two events can flip the toggle and flip
it back between two ``pclk`` edges and set no flag.

The core and link clocks are each selected by a glitch-free mux
(``esm_clk_mux``): three clock-gate cells, for source A, source B and
``scan_clk``, merged by one OR3 cell at the root of the tree. The select comes
from a register of the mux's own domain and is synchronized into each source
clock with two flops. Each source side reports the state of its own gate to
the other through a flop that follows the gate's enable, in reset too, and
two flops of the other source. A closed gate opens only after the other
source's gate is seen closed, an open gate stays open until the select moves,
and ``scan_mode`` closes both functional gates and opens the scan gate. The
mux reports the source in use back to its domain through two flops of that
domain. ``pclk`` has the same structure with one functional source. An
assertion in the mux checks, in reset too, that the enables of the two
functional gates are never high together. This is stricter than the gates
themselves, which open on the enable that their latch holds while the clock
is low.

Both functional sources of a mux must run whenever it switches and throughout
power-on. Power-on may come at any point of a switch. A report of B's gate as
closed can then be stale, since a switch may be opening B, so in power-on a
closed A gate opens only once B reports its gate closed from within its own
power-on, through a flop of its own and two flops of source A.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
     - Held
   * - ``high``
     - ``clk_a``, ``lnk_a``, ``pclk``
     - B and scan branches off, ``scan_mode`` 0, ``scan_en`` 0
   * - ``low``
     - ``clk_b``, ``lnk_b``, ``pclk``
     - A and scan branches off, ``scan_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``scan_clk``
     - A and B branches off, ``scan_mode`` 1, ``scan_en`` 1

Resets
------

There are three asynchronous reset inputs, active low: ``core_rst_n``,
``link_rst_n`` and ``presetn``. Each is synchronized in its own domain with two
flops and used as a synchronous reset. A domain is *in reset* in every cycle in
which its synchronized reset is asserted. No port accepts or presents a
transfer while the logic behind it is in reset. In scan mode the synchronized
resets are held inactive. A reset input must be held asserted for at least four
cycles of the slowest clock in use, and power-on for at least sixteen, so that
a mux on source B hands its domain over to source A within it.

*Power-on* is the state in which a domain's reset and ``presetn`` are asserted
together (for the APB domain, all three resets). ``presetn`` must be asserted
alone or together with both other resets, so that power-on acts on all three
domains at once. Only power-on resets the clock muxes' synchronizers (but not
the copy of B's gate state on the A side), the rate-switch request and resume
toggles and their synchronized copies, the pause state, and the committed
configuration with its commit toggle. The muxes leave power-on on source A. No
other reset changes the rate in use.

The assertions of the design hold off while their domain is in reset. Before
that reset has first acted, a flag that the first reset clears holds them off.
This covers a start with all registers at 0 or all at 1, and from another
start state an assertion may fire before the first reset. Once the reset has
acted, the assertions apply from any start state. The mux check above holds
off only until the first reset of each of its two sides has acted, and is
checked in every later reset.

The edge checks of the register-file wrappers (Register-file clock gates) use
no reset. They hold off for the first two edges of their source clock from a
start with all registers at 0, all at 1 or unknown, and apply from any start
state from the third edge.

A reset of one domain alone does the following.

``core_rst_n``
   Both lanes' coder pipelines, balance FIFOs, request queues and multiplexers
   are emptied, and so is each output FIFO, whose read side discards the words
   written before the reset. ``res*_ready`` is low while the core is in reset,
   and may rise from the first cycle after release. After release each lane
   drops beats until the next beat with ``res*_slice_start``. The link side
   keeps its slice framing and completes an interrupted slice with zero words
   up to its word count, with ``dsi*_last`` on word ``W``. An interrupted
   slice that has already sent ``W`` or more words ends with one zero word,
   which carries ``dsi*_last``.

``link_rst_n``
   The output FIFOs and link outputs are emptied, and ``dsi*_valid`` is low
   while the link domain is in reset. The link side forgets any slice in
   progress. The reset is synchronized into the core domain, where each lane
   abandons its slice in progress, empties its pipeline and FIFOs, and drops
   beats until the next slice start, because the rest of that slice cannot be
   delivered whole. The core side writes no word into an output FIFO until the
   link side has left reset.

``presetn``
   The staged configuration, ``IRQ_ENABLE`` and the status flags that software
   clears return to their reset values at the end of the first cycle in reset,
   so ``apb_irq`` is low from the third rising edge of ``pclk`` at which
   ``presetn`` is sampled low. The committed configuration, a commit
   in progress, the rate and a switch or pause in progress are kept, and the
   rate field reads back the core mux's source in use. A commit is therefore
   whole against ``presetn`` at any cycle. A ``COMMIT`` write is either lost to the reset or
   taken with the staged values that it finds, and each lane loads the old or
   the new configuration.

Rate switch
-----------

A rate switch starts only on an APB write of the rate field with a value other
than the rate requested last, and only while no switch or pause is in
progress (``SWITCH_BUSY`` and ``PAUSED`` clear). It is carried into the core
and link domains as a toggle.

#. The core domain stops accepting beats (``res*_ready`` low) and the link
   domain stops presenting words after the transfer in progress
   (``dsi*_valid`` low once the current word is taken).
#. Each domain changes its mux select and waits until its mux reports the new
   source. Data already accepted keeps flowing inside the block.
#. When both muxes have switched, the status register reports it and raises
   ``apb_irq`` if enabled.
#. The ports stay idle until software writes the resume bit, which it does
   after it has switched the neighbours' clocks. No transfer is lost or
   repeated whatever the neighbours' timing.

The pause holds ``res*_ready`` and ``dsi*_valid`` low whatever reset occurs in
between, and the status register shows it.

A mux's switch starts when the select register of its domain changes, which is
the mux's select input, and is complete at the falling edge of the mux output
that ends the first full pulse of the new source. It takes three cycles of the
old source and two and a half to three and a half of the new one, which is at
most five cycles of the slower clock at the 2:1 ratio of each mux, against a
limit of eight.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance in each lane
     - Macro
     - Size
     - Clocks
   * - ``u_bfifo[0..3].u_ram``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - write and read on the core clock
   * - ``u_ofifo.u_ram``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0 um
     - write core, read link

Each macro stands behind a wrapper (``esm_rf128x64``, ``esm_rf64x64``). Writes
and reads are enabled by active-high ``wen_in`` and ``ren_in`` on the rising
edge of ``wclk`` and ``rclk``, ``wmask_in`` selects the bits written, and
``rdata_out`` changes after the rising edge of ``rclk`` that reads. The FIFO
logic never reads a word in the cycle in which it is written. The macros'
Liberty has a typical view only, so it is derated by 10%, and every figure that
rests on it is an estimate. They have no GDS, so DRC and LVS see them as black
boxes.

Register-file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each wrapper holds the macro and two clock gates (``esm_cg``), and nothing
else. ``u_write_gate`` drives ``wclk`` from the wrapper's write clock and
``u_read_gate`` drives ``rclk`` from its read clock.

- *Enables.* The write gate's enable is the wrapper's ``write_enable``, and
  the read gate's its ``read_enable``: the very signals that drive ``wen_in``
  and ``ren_in``, which stay connected. A gate is transparent while its clock
  is low and holds while it is high, so the macro sees the rising edge of a
  cycle exactly when the enable is high before that edge, and no edge in a
  cycle whose enable is low. The enable is timed to the gate's clock pin,
  which the gate's own delay puts ahead of the macro's clock pin.

  .. list-table::
     :header-rows: 1

     * - Gate
       - Clock
       - Enable
     * - balance FIFO, write
       - core
       - ``write_valid`` of the FIFO: the pack stage's word for that
         substream
     * - balance FIFO, read
       - core
       - ``read_enable`` of the FIFO: the multiplexer's ``read`` for that
         substream, decided in the same cycle from the FIFO levels and the
         output FIFO's free count
     * - output FIFO, write
       - core
       - ``accept``: a word from the multiplexer while the write side is open
     * - output FIFO, read
       - link
       - ``fetch``: a word available, the output stage empty or taken, and no
         discard

- *Read data while gated.* ``rdata_out`` holds the word of the last read
  until the next read, as it does with an ungated clock and ``ren_in`` low, so
  gating changes no value that the logic sees. A balance FIFO's read data is
  taken by the multiplexer's word stage (``m3_data``) in the cycle after the
  read, from the FIFO that the read selected; the other three FIFOs' read data
  is not used in that cycle. The output FIFO's read data is the link side's
  output word: the link output register takes it while ``read_valid`` is high,
  and it holds until the next fetch.
- *Test enable.* Each gate's test enable is low in every mode, shift
  included. The register files are in no scan chain and shift loads no state
  into them. With the test enable low, a macro's clock passes in shift only
  where the enable that the shifting flops drive is high, as the macro would
  then write or read with an ungated clock, so the memories see no more
  activity than before and shift draws less power. A gate whose test enable
  is held high passes no edge in the layout tool's timer, which would leave
  the macros' pins untimed in shift there, while the sign-off times them.
- *Check.* At each rising edge of its source clock, each side of the wrapper
  compares whether the macro's clock pin has risen since the previous source
  edge with the pin's enable at that previous edge. An assertion fails where
  the two differ, which is an enable high in a cycle whose gate stayed closed,
  or an edge in a cycle whose enable was low. The check uses no reset, and
  Resets gives the source edge from which it applies.
