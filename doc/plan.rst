Ilmenau-ACQ design specification
================================

Ilmenau-ACQ is a snapshot GNSS acquisition chip in IHP SG13G2. The host wakes it
over SPI, it captures 16 ms of 2-bit I/Q samples from the RF front end, searches
one satellite at one coarse Doppler bin, and reports code phase, Doppler sub-bin
and data-bit alignment in a peak list. Between fixes the core clock keeps
running and the engine is clock gated. The chip is one flat level, ``acq_chip``,
with a 64-pad ring, seal ring and fill.

The port and register behaviour that a host sees is in the interface
specification. This document gives the data flow, the number formats and the
arithmetic that the reference model and the RTL share bit for bit, and the
physical plan.

Search flow
-----------

A search is started over SPI with the system (GPS L1 C/A or BeiDou B1I), the
PRN and the carrier NCO word. The sequencer first builds the code spectrum,
then correlates the 16 captured 1 ms periods one after the other, then runs the
combine pass. Completion raises ``irq``.

.. list-table:: Cycle budget at ``DOPPLER_OUTPUTS`` = 16
   :header-rows: 1

   * - Step
     - Work
     - Cycles
   * - Code spectrum
     - code samples with forward stage 1, stages 2 to 11, quantize and write CODE
     - about 12,300
   * - Period, pass A
     - read 2048 samples, carrier wipeoff (two samples a cycle), forward stage 1
     - 1,024
   * - Period, pass B
     - forward stages 2 to 10
     - 9,216
   * - Period, pass C
     - forward stage 11, code multiply, inverse stage 1
     - 2,048
   * - Period, pass D
     - inverse stages 2 to 11
     - 10,240
   * - Period, pass E
     - quantize, row write to the period matrix
     - 1,024
   * - Period, turnarounds
     - 4 setup cycles for the start phase, 21 stage boundaries of 8 cycles and
       one of 12 after pass C
     - 184
   * - Period total
     - limit 26,000
     - 23,736
   * - Combine pass
     - 2048 delays x 40 hypotheses, one hypothesis a cycle
     - about 82,100
   * - Search total
     - limit 510,000
     - about 474,100

At ``DOPPLER_OUTPUTS`` = 8 the combine pass takes two cycles a hypothesis,
about 164,000 cycles, and the search about 556,000 against a limit of 580,000.

Number formats and arithmetic
-----------------------------

All values are two's complement. ``x >>> n`` is an arithmetic right shift
(floor). ``R(v)`` rounds half away from zero. ``shr(x, n)`` is ``x`` for
``n`` = 0 and ``(x + 2^(n-1)) >>> n`` otherwise.

Samples and burst buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each front-end pair is sign and magnitude: bit 1 is the sign (1 is negative),
bit 0 the magnitude (1 is 3, 0 is 1), so a component takes the values -3, -1,
+1 and +3. A sample is the nibble ``{fe_q[1:0], fe_i[1:0]}``. ``fe_i`` gives
``x_re`` and ``fe_q`` gives ``x_im``.

Global sample ``m`` (0 to 32767) is stored in buffer ``m >> 14`` (BUF0 or
BUF1), word ``(m >> 4) & 1023``, nibble ``m & 15`` at bits ``4j+3:4j``. Period
``p`` (0 to 15) holds samples ``2048p`` to ``2048p + 2047``.

Carrier wipeoff
~~~~~~~~~~~~~~~

The carrier phase of sample ``m`` is ``theta(m) = (m * NCO_WORD) mod 2^32``,
counted from the first captured sample, so phases run on across periods. The
table index is ``k = theta[31:27]``. The table holds
``C[k] = R(1024 cos(2 pi k / 32))`` and ``S[k] = R(1024 sin(2 pi k / 32))``.
The sample is multiplied by ``exp(-j theta)``::

   y_re = x_re * C[k] + x_im * S[k]
   y_im = x_im * C[k] - x_re * S[k]

Every component lies within -4345 to +4345.

Code generators
~~~~~~~~~~~~~~~

GPS L1 C/A follows the signal specification for PRN 1 to 32 (G1 and G2 of 10
stages, all ones at the start, G2 output by the two-tap phase selector of each
PRN). BeiDou B1I follows its interface control document, version 3.0, section
4.3, for PRN 6 to 58 (G1 and G2 of 11 stages, both starting at 01010101010,
2046 chips, G2 phase by the tap set of each PRN: two taps up to PRN 37, three
from PRN 38). Earlier versions of that document list PRN 1 to 37 only. Chip
``b`` gives the value +1 for 0 and -1 for 1.

Sample ``n`` of the 1 ms replica (0 to 2047) takes chip ``floor(n * 1023 /
2048)`` for GPS and ``floor(n * 2046 / 2048)`` for BeiDou. The FFT input is
``(4096 * value, 0)``.

Working-memory layout
~~~~~~~~~~~~~~~~~~~~~

A transform holds 2048 complex 16-bit points at positions ``i`` = 0 to 2047.
With ``h = i[10]`` and ``k = i[9:0]``, point ``i`` is in WORK0 when the parity
(XOR) of ``k[9:0]`` is 0 and in WORK1 when it is 1, at word address ``k[9:1]``,
in the low lane (bits 31:0) for ``h`` = 0 and the high lane (bits 63:32) for
``h`` = 1. In a lane the real part is in bits 15:0 and the imaginary part in
bits 31:16.

Any two positions that a butterfly joins differ in one bit of ``i``. For stride
1024 they share one word. For any other stride they lie in different memories,
at one address for stride 1 and at addresses that differ in one bit otherwise.
One read of WORK0 and one of WORK1 therefore return two whole butterflies in
every stage.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform is radix-2 decimation in frequency, in place, over stages
``s`` = 1 to 11. Stage ``s`` has the half-span ``H = 2^(11-s)``. For each ``i``
with ``i & H`` = 0, with ``a = x[i]``, ``b = x[i+H]`` and twiddle index
``t = (i mod H) * 2^(s-1)``::

   x[i]   = shr(a + b, sh)
   x[i+H] = cmul(shr(a - b, sh), W[t])

The twiddle table holds ``W[t] = (R(16384 cos(2 pi t / 2048)),
R(-16384 sin(2 pi t / 2048)))`` for ``t`` = 0 to 1023, and::

   cmul(d, w).re = (d.re * w.re - d.im * w.im + 8192) >>> 14
   cmul(d, w).im = (d.re * w.im + d.im * w.re + 8192) >>> 14

With ``W[0]`` = (16384, 0) and ``W[512]`` = (0, -16384), ``cmul`` returns its
input or its input times -j exactly, so stages 10 and 11 need no multiplier.
After stage 11 position ``i`` holds bin ``bitreverse11(i)``.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse transform is radix-2 decimation in time on the bit-reversed data,
stages ``s`` = 1 to 11, half-span ``H = 2^(s-1)``, twiddle index
``t = (i mod H) * 2^(11-s)``::

   u      = cmulc(b, W[t])
   x[i]   = shr(a + u, sh)
   x[i+H] = shr(a - u, sh)

   cmulc(b, w).re = (b.re * w.re + b.im * w.im + 8192) >>> 14
   cmulc(b, w).im = (b.im * w.re - b.re * w.im + 8192) >>> 14

``u`` needs 17 bits. After stage 11 position ``i`` holds delay ``i`` in natural
order.

Block scaling
~~~~~~~~~~~~~

Each stage records two flags over every component that it writes: F1 when a
component lies outside -8192 to 8191, F2 when one lies outside -16384 to
16383. The next stage shifts by ``sh`` = 2 after F2, 1 after F1 and 0 otherwise.
Forward stage 1 always has ``sh`` = 0, because its inputs stay inside -8192 to
8191. Inverse stage 1 always has ``sh`` = 1, because the code products reach
+-22,990. With these rules no stage overflows 16 bits: a forward or inverse
stage output stays within +-23,171 (the rounded twiddles reach
``|W.re| + |W.im|`` = 23,171).

Code multiply
~~~~~~~~~~~~~

In pass C, right after forward stage 11, the point ``X`` at position ``i`` is
multiplied by the stored (already conjugated) code value ``K`` at the same
position::

   P.re = (X.re * K.re - X.im * K.im + 128) >>> 8
   P.im = (X.re * K.im + X.im * K.re + 128) >>> 8

Quantization
~~~~~~~~~~~~

The last stage of a transform also ORs together the magnitudes ``|c|`` of all
components that it writes (``|c|`` as a 16-bit unsigned value). With ``m`` the
position of the highest set bit of that OR (-1 when it is zero), the quantizer
shift is ``q = max(0, m - 6)`` and::

   Q(c) = saturate(shr(c, q), -127, 127)

Code spectrum
~~~~~~~~~~~~~

The code spectrum is the forward transform of the replica, quantized after
stage 11 and conjugated, so CODE holds ``(Q(X.re), -Q(X.im))``. CODE word ``a``
holds the four positions that pass C reads at working-memory address ``a``:
lane 0 (bits 15:0) is the low lane of WORK0 word ``a``, lane 1 its high lane,
lane 2 the low lane of WORK1 word ``a`` and lane 3 its high lane. In a CODE lane
the real part is in bits 7:0 and the imaginary part in bits 15:8.

Period exponent
~~~~~~~~~~~~~~~

The period exponent ``E_p`` is the sum of ``sh`` over the 22 stages of period
``p`` and the quantizer shift ``q`` of its pass E. It is at most 50 and is kept
in 6 bits. The constant scale of the code multiply and of the code spectrum is
the same in every period and is not counted.

The arithmetic bounds ``E_p`` well below 50. Take ``S`` as the sum of the
shifts so far and ``T`` as the bound on a point's modulus with no shifts at
all, so that a stored component never exceeds about ``T / 2^S``. A wiped-off
sample has a modulus of at most 4345. A butterfly at most doubles the modulus,
and a twiddle keeps it, so after the forward transform ``T = 2^11 * 4345``.
The code multiply scales by ``|K| / 256``, and a CODE value has components
within +-127, so ``|K| / 256`` is at most 0.702. After the inverse transform
``T = 2^22 * 3048.5``, which is below ``2^33.6``. Rounding adds at most about
two LSBs a stage in stored units, under 2% of ``T`` in all.

- With ``q`` = 0, each shift after stage 1 of either transform needs a
  component of at least 8192 (``sh`` = 1) or 16384 (``sh`` = 2) at the stage
  before, so ``2^S * 4096`` stays within that stage's ``T``. The last such
  stage is inverse stage 10, with ``T = 2^21 * 3048.5``, which gives ``S`` at
  most 20.
- With ``q`` > 0, the quantizer's input has a bit ``m = q + 6`` set, so
  ``2^(m + S)`` is at most ``2^33.6`` and ``q + S`` is at most 27.

``E_p`` is therefore at most 27 in every period, from any samples at the
pins, so ``E_max`` and SEARCH_EXPONENT never exceed 27 and SEARCH_EXPONENT
bit 5 always reads 0. The bench's cases give 15 and 16, and 36 extreme
captures of the model reached 18.

Period matrix
~~~~~~~~~~~~~

The value of period ``p`` at delay ``d`` is ``V(p, d) = {Q(im), Q(re)}``,
16 bits. It is stored in BANK ``p >> 1``, word ``d >> 1``, lane
``2 (p & 1) + (d & 1)`` at bits ``16 lane + 15 : 16 lane``. A row write puts
two delays of one period into one word, with the bit mask set on those two
lanes only. A column read of word ``a`` in all eight banks returns delays
``2a`` and ``2a + 1`` of all 16 periods, 512 bits.

Combiner
~~~~~~~~

For each delay ``d`` the combiner takes the 16 values ``x_p = V(p, d)``.

1. Alignment: ``E_max`` is the largest ``E_p``. Each component becomes
   ``y_p = x_p >>> min(E_max - E_p, 7)``.
2. Hypotheses: ``h = 2t + s`` with alignment ``t`` = 0 to 19 and sign
   ``s`` = 0 or 1, 40 in all. The sign of period ``p`` is
   ``g_p = NH[(p + t) mod 20]``, negated when ``s`` = 1 and ``p + t >= 20``.
   For GPS every ``NH`` is +1. For BeiDou ``NH`` is the Neumann-Hoffman code
   0,0,0,0,0,1,0,0,1,1,0,1,0,1,0,0,1,1,1,0 with 0 as +1 and 1 as -1.
   ``z_p = g_p y_p``.
3. Doppler transform: ``Y_m = sum over p of z_p T[(m p) mod 16]`` for
   sub-bins ``m`` = 0 to 15, exact in integers, with
   ``T[k] = (R(128 cos(2 pi k / 16)), R(-128 sin(2 pi k / 16)))``. Sub-bin
   ``m`` is ``62.5 m`` Hz above the coarse bin for ``m`` < 8 and
   ``62.5 (m - 16)`` Hz for ``m`` >= 8.
4. Magnitude: with ``A = |Y_m.re|`` and ``B = |Y_m.im|``,
   ``M = max(A, B) + ((3 min(A, B)) >>> 3)``, 21 bits unsigned. Because
   ``|Y_m.re|`` and ``|Y_m.im|`` stay within 16 x 127 x 182 = 369,824, ``M``
   is at most 508,508 and bits 20:19 are always 0.
5. Best of the delay: the largest ``M`` over all ``h`` and ``m``. A tie goes to
   the lower ``h``, then the lower ``m``.
6. Alignment flag: for GPS the alignment is valid only when the winner has a
   sign change inside the window (``s`` = 1 and ``t`` >= 5). Without a bit edge
   in the capture, 25 hypotheses give one value and the tie rule picks
   ``h`` = 0 with the flag clear. For BeiDou the flag is always set, because
   the secondary code fixes the alignment.
7. Peak list: eight entries in descending ``M``. Delays are taken in
   ascending order. The best of a delay enters when the list has a free entry
   or its ``M`` is larger than that of the last entry, and goes behind the
   entries of equal ``M``.

``acq_combiner`` computes step 3 as a radix-4 stage over ``p >> 2``, the
twiddle ``T[(m mod 4)(p mod 4)]`` and a radix-4 stage over ``p mod 4``. The
quantized table keeps ``T[k + 4] = -j T[k]`` exactly, so this equals the sum
above bit for bit. A pass first scans the exponents for 32 cycles. It then
reads column ``a`` once, two cycles before the first hypothesis of delay
``2a``, and uses the registered data for delays ``2a`` and ``2a + 1`` (80
cycles at 16 outputs, 160 at 8). The wrapper's output register must therefore
hold its data until the next read. ``done`` rises 81,971 cycles after the clock
edge that takes ``start`` at 16 outputs, and 163,891 at 8.

From release 1.1, ``E_max`` is an output of ``acq_combiner``. Its register
``exponent_max`` takes the largest ``E_p`` during the exponent scan at the
start of the pass and holds it until the scan of the next pass, so it is
stable when the search ends. ``acq_regs`` copies it into SEARCH_EXPONENT in
the cycle in which ``search_done_event`` sets SEARCH_DONE, clears it on
``search_start_event``, and resets it with ``engine_rst_n``, which follows
``rst_n`` and ENGINE_RESET. The interface specification gives the register.

Memories
--------

All thirteen memories are kit macros with BIST ports, behind the wrappers
``acq_sram_1024x64`` and ``acq_sram_512x64``. Every ``A_DOUT`` bit is
registered in the wrapper with no logic ahead of the flip-flop, so read data
reaches the user two cycles after the cycle in which it presents the request.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Format
   * - BUF0, BUF1
     - 1024x64
     - burst buffers, 32768 samples
     - 16 samples of 4 bits per word
   * - WORK0, WORK1
     - 512x64
     - transform working memory
     - 2 points of 16-bit I/Q per word
   * - CODE
     - 512x64
     - code spectrum, conjugated
     - 4 points of 8-bit I/Q per word
   * - BANK0 to BANK7
     - 1024x64
     - period matrix, 16 periods x 2048 delays
     - 4 values of 8-bit I/Q per word

Each working memory alternates read and write cycles. A word that is read is
written back within 8 cycles (read, capture, add, three multiplier stages with
rounding in the last, write), because the next stage reads it again. The stage
turnaround waits until the last write of a stage has completed before the first
read of the next. Pass C is 12 cycles deep, since four code products of one read
share the multiplier. It takes the high lanes of a word two cycles after the low
lanes, from the wrapper's output register, which must hold its data until the
next read of the memory.

The slow-corner access time is 7.3 ns for 1024x64 and 6.4 ns for 512x64, which
leaves about 1.1 ns of the 9.433 ns period after uncertainty, 5% derate and
setup. The inputs need 0.85 ns (address) to 1.05 ns (data and mask) of hold at
the slow corner, so hold delay goes ahead of the fanout of shared buses and
unused mask pins are tied. ``A_DLY`` is tied high.

Each wrapper has one gated clock that drives both ``A_CLK`` and ``A_BIST_CLK``
and is enabled for any functional access or for BIST. ``A_MEN`` and
``A_BIST_MEN`` are held low for one cycle on each side of a change of
``A_BIST_EN``. The output register has its own clock gate, enabled in the cycle
after a read.

Units
-----

One module per file. ``acq_core`` holds every unit, the memory wrappers, the
root clock gates and the reset synchronizers. ``acq_correlator`` holds
``acq_fft``, ``acq_wipeoff`` and ``acq_codegen``.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``acq_chip``
     - pad ring and ``acq_core``
     -
   * - ``acq_capture``
     - sample register, 16-sample packing, word crossing, burst-buffer writes
     - clk_sample, gated clk_core
   * - ``acq_wipeoff``
     - carrier NCO, phase table, complex wipeoff
     - engine clock
   * - ``acq_codegen``
     - GPS and BeiDou code generators, chip-to-sample mapping
     - engine clock
   * - ``acq_fft``
     - in-place radix-2 engine, address generation, butterfly, multiplier
       (also the code products), twiddle table, block scaling
     - engine clock
   * - ``acq_correlator``
     - step sequencing, sample and replica feed, CODE reads and writes,
       quantizer, matrix writer, exponents
     - engine clock
   * - ``acq_combiner``
     - column read, alignment, sign patterns, 16-point transform, magnitude,
       peak list
     - combiner clock
   * - ``acq_spi``
     - SPI slave in mode 0
     - spi_sclk
   * - ``acq_regs``
     - register file, interrupt
     - register clock
   * - ``acq_sequencer``
     - capture, search and BIST control, clock enables
     - free clk_core
   * - ``acq_mbist``
     - March C- controller, one macro at a time
     - BIST clock
   * - ``acq_sram_1024x64``, ``acq_sram_512x64``
     - macro, output register, BIST port, clock gates
     - clk_core
   * - ``acq_clock_gate``, ``acq_sync``, ``acq_reset_sync``
     - cell wrappers
     - any

The sizing parameter is ``DOPPLER_OUTPUTS`` of ``acq_combiner`` (8 or 16).

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every memory request bundle is ``men``, ``wen``, ``ren``, ``addr``, ``din``
and ``bm`` (bit mask, 1 writes the bit), driven from flip-flops. The sequencer
runs at most one of capture, search and BIST, so ``acq_core`` selects the users
of a shared memory by the running operation: BUF by capture (write) or the
correlator (read), BANK by the correlator (row write) or the combiner (column
read), all BIST ports by ``acq_mbist``.

Each of the ten shared memories (BUF0, BUF1 and BANK0 to BANK7) has its own
registered copy of the select, so that a select net serves one macro and only
the request bundles cross from the central column. A copy follows the
sequencer one cycle later and loads only in cycles without a request to its
memory. The sequencer changes a select only while both users are idle, so the
lag is never seen at the macro.

.. list-table:: ``acq_correlator``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - engine clock, engine reset
   * - ``start_code``
     - in
     - pulse: build the code spectrum for ``system`` and ``prn``
   * - ``start_period``, ``period[3:0]``
     - in
     - pulse: correlate period ``period``
   * - ``system``, ``prn[5:0]``, ``nco_word[31:0]``
     - in
     - held for the whole search
   * - ``busy``, ``done``
     - out
     - ``busy`` from the cycle after a start pulse through ``done``, a
       one-cycle pulse; a start pulse while ``busy`` is ignored
   * - ``buf_men``, ``buf_ren``, ``buf_select``, ``buf_addr[9:0]``
     - out
     - burst-buffer read; ``buf_select`` picks BUF1
   * - ``buf0_dout[63:0]``, ``buf1_dout[63:0]``
     - in
     - registered read data
   * - ``work0_*``, ``work1_*``, ``code_*``
     - out, in
     - full request bundles, ``addr[8:0]``, and ``dout[63:0]``; the WORK and
       CODE masks are tied to ones
   * - ``bank_men[7:0]``, ``bank_wen``, ``bank_addr[9:0]``, ``bank_din[63:0]``, ``bank_bm[63:0]``
     - out
     - row write
   * - ``exponents[95:0]``
     - out
     - ``E_p`` of period ``p`` in bits ``6p+5:6p``, written at the start of
       pass E, cleared by ``start_code``
   * - ``period_cycles[15:0]``
     - out
     - the longest count, over the periods of the search, of cycles from
       ``start_period`` to ``done`` (the cycles in which ``busy`` is high),
       cleared by ``start_code`` and updated in the cycle after ``done``

.. list-table:: ``acq_combiner``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - combiner clock, engine reset
   * - ``start``, ``system``
     - in
     - pulse: run the combine pass
   * - ``busy``, ``done``
     - out
     - as for the correlator
   * - ``exponents[95:0]``
     - in
     - period exponents
   * - ``bank_men``, ``bank_ren``, ``bank_addr[9:0]``
     - out
     - column read of all eight banks
   * - ``bank_dout[511:0]``
     - in
     - registered read data, BANK ``b`` in bits ``64b+63:64b``
   * - ``peak_mag[167:0]``, ``peak_info[255:0]``
     - out
     - entry ``e`` in bits ``21e+20:21e`` and ``32e+31:32e``, in the PEAK_INFO
       format of the interface specification, cleared by ``start`` and reset

.. list-table:: ``acq_wipeoff`` (latency 2 cycles)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     -
   * - ``load``, ``phase_start[31:0]``, ``nco_word[31:0]``
     - in
     - pulse: phase of lane A becomes ``phase_start``, of lane B
       ``phase_start + 1024 nco_word``. A sample in the cycle of ``load``
       still uses the phases from before it.
   * - ``valid_in``, ``sample_a[3:0]``, ``sample_b[3:0]``
     - in
     - one sample a lane; both phases advance by ``nco_word`` after use.
       ``nco_word`` is read in every such cycle and must not change between
       loads.
   * - ``valid_out``, ``a_re[15:0]``, ``a_im[15:0]``, ``b_re[15:0]``, ``b_im[15:0]``
     - out
     - wiped-off samples, two cycles after ``valid_in``

.. list-table:: ``acq_codegen``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     -
   * - ``load``, ``system``, ``prn[5:0]``
     - in
     - pulse: restart at replica sample ``n`` = 0. A PRN outside the ranges
       of the interface specification selects no G2 taps, which leaves the
       G1 sequence.
   * - ``ready``
     - out
     - set two cycles after ``load``
   * - ``advance``
     - in
     - move to sample ``n + 1`` in the next cycle, ignored until ``ready``
   * - ``chip_a``, ``chip_b``
     - out
     - chip bit of sample ``n`` and of sample ``n + 1024`` (1 is -1), for
       ``n`` = 0 to 1023

.. list-table:: ``acq_capture``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_sample``, ``rst_sample_n``, ``fe_i[1:0]``, ``fe_q[1:0]``
     - in
     - sample domain
   * - ``clk``, ``rst_n``
     - in
     - gated core clock, capture reset
   * - ``run``
     - in
     - level from the sequencer; its rise starts a capture of 2048 words and
       its fall aborts one. The clock must run in the cycle before the rise,
       so that ``run`` is seen low.
   * - ``buf_men``, ``buf_wen``, ``buf_select``, ``buf_addr[9:0]``, ``buf_din[63:0]``
     - out
     - burst-buffer write, word ``w`` of the capture to BUF ``w >> 10``, word
       ``w & 1023``
   * - ``busy``, ``done``
     - out
     - ``busy`` from the rise of ``run`` to the last write, ``done`` a pulse
       after the last write

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 9.433 ns (106 MHz)
     - pad, west
     - all core logic and SRAMs
   * - ``clk_sample``
     - 488.281 ns (2.048 MHz)
     - pad, west
     - sample register and packing
   * - ``spi_sclk``
     - 40 ns (25 MHz) or longer
     - pad, east
     - SPI shift logic

The three clocks are asynchronous. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. The crossings are:

* a 64-bit sample word, held for 16 sample periods and qualified by a toggle
  synchronizer into the core,
* the capture request, a level synchronized into the sample domain and
  returned to the core as an acknowledge, with a start toggle beside it. The
  toggle flips at each capture start, one cycle before the request rises, and
  is synchronized into the sample domain and returned as well. The packer
  restarts at nibble 0 when it sees the toggle change, also when
  ``clk_sample`` was held and the request never fell in the sample domain
  between two captures. The core takes words only while the request and its
  acknowledge are high and the returned toggle equals its own. The capture
  reset clears the request at once, which stops the packing within two sample
  periods. It keeps the toggle and its return, so that a capture after an
  abort is told apart from the aborted one,
* an SPI write (held address and data, toggle synchronizer into the core),
* an SPI read (address held in the SPI domain and qualified by a toggle
  synchronizer into the core, read data held in the core and qualified by an
  acknowledge toggle synchronized in the SPI domain). One dummy byte between
  address and data gives the core 8 SCLK periods to answer.

``rst_n`` asserts asynchronously in every domain. The core and sample domains
release it through their own reset synchronizers. The SPI domain releases it
without a synchronizer, because ``spi_sclk`` is idle while ``spi_cs_n`` is high.
``spi_cs_n`` high clears only the SPI bit counter and shift register. The held
write address and data and the crossing toggles are reset by ``rst_n`` alone,
so a frame that ends just after its last bit still completes its write. In test
mode every reset comes from ``rst_n`` directly.

The sample domain is in reset alone only while its reset synchronizer waits
for ``clk_sample`` edges after ``rst_n`` rises. A capture started in that time
stores nothing until the sample domain leaves reset. ``acq_capture`` also
handles a reset of the sample domain alone in mid-capture: the reset stops the
packing and drops the acknowledge, the core takes no word until the
acknowledge returns, and packing then restarts at nibble 0. The capture goes on
and misses the samples in between. The core takes each word one cycle after
its toggle edge, so that the false edge from the reset of the toggle finds the
acknowledge already low.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enable = 0
     - as above
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enable = 1
     - as above
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - all three at 40 ns from their pads

Clock structure
---------------

The ``clk_core`` trunk runs from its pad through the west gap to the centre of
the central column, at twice the minimum width by a non-default rule. It ends
at the root clock gates (``sg13g2_slgcp_1`` behind ``acq_clock_gate``, test
enable from ``scan_en``) of the capture path, the engine (FFT, correlator,
wipeoff and code generator), the combiner, the BIST controller and the register
file, and at the clock gates of the memory wrappers. The sequencer, the
synchronizers and the gate enables stay on the free clock. A unit clock runs
from the cycle before the unit's start pulse to the cycle of its done pulse,
and the register-file clock only in the cycles of an SPI access and of a
sequencer event, so an idle chip clocks about 110 flip-flops: the sequencer
with its synchronizers, the core reset synchronizer, the select copies of the
shared memories and three in each memory wrapper. Insertion delay from the pad
stays under 3.5 ns, and skew under 0.6 ns over all flip-flops and SRAM clock
pins.

Tree as built
~~~~~~~~~~~~~

The clock step of the flow builds the tree in four parts.

#. ``flow/clock_prepare.tcl`` finds the five root gates (the ``sg13g2_slgcp_1``
   cells on the pad's clock net outside the SRAM wrappers) and places them in a
   row at the centre of the central column, 12 um apart. The tree builder then
   moves every clock gate to the middle of the net that it drives, so each root
   gate ends at the centre of its own branch (the engine's at (1689.6,
   2094.1) um in run ``frozen``), and the trunk runs on to it.
#. The tree builder then buffers ``clk_core`` from its pad. It counts every
   clock gate as a macro sink and clusters them by two within 100 um, so the
   top of the tree runs from the pad through the west gap to the root gates,
   with branches to the gates of each SRAM wrapper. Below each gate, and for
   the free registers, it clusters eight sinks within 60 um, which the kit's
   fanout limit of 8 requires. Buffers stand every 300 um.
#. ``flow/clock_balance.tcl`` removes the builder's buffers between each SRAM
   wrapper's gate and its two SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``),
   which the gate drives directly. It then delays every branch (each clock
   gate, and each buffer whose branch holds no gate) with ``sg13g2_buf_2``
   stages until the mean late arrival of its sinks is within 80 ps of the
   latest mean among the branches of 100 sinks or more. The builder does not
   balance branches behind clock gates against each other.
#. ``flow/clock_repair.tcl`` gives every net from the pad to a clock gate the
   non-default rule ``clock_trunk`` (twice the minimum width and spacing on
   Metal1 to Metal5), reads the constraints again with the tree built, repairs
   setup and hold at the slow and fast corners, balances the branches a second
   time, because the repair moves them, and repairs again.
#. ``flow/clock_leaves.tcl``, before the repair, moves the pad's first buffer to
   the core edge, splits nets over the fanout limit, feeds far clock gates and
   slow gate outputs from ``sg13g2_buf_16`` buffers beside them, and gives
   registers far from their leaf a nearer leaf of their branch or a
   ``sg13g2_buf_8`` leaf of their own.
#. The ECO stage splits every clock net that drives more than eight pins, the
   kit's fanout limit, with ``sg13g2_buf_16`` buffers, and trims the skew on
   the extracted wires in each of its passes (``flow/clock_trim.tcl``). It
   takes the densest 0.45 ns window of the sinks' late arrivals at the slow
   corner as the target: early leaves get ``sg13g2_buf_2`` delay cells ahead of
   them; late sinks lose a balancing cell above them where every sink behind it
   stays in the window; a late leaf whose long feed arrives slow gets a
   ``sg13g2_buf_16`` beside its feed, and one that is still late takes its
   input from a net up to three buffers higher on its branch. Where an SRAM's
   read path misses, its clock branch loses balancing cells and its ``dout``
   registers' leaves gain delay cells, each only as far as the window allows.
   The window keeps the skew under the 0.6 ns limit with 0.15 ns for the
   difference between the flow's extraction and sign-off's.

You can read the insertion delay and skew of each stage with ``make cts``,
``make route`` and ``make eco``, which print them for the slow and fast
corners (``flow/clock_report.tcl``), and on the final layout with
``check-clock``, which reads the sign-off run's parasitics. Run ``closure-7``
gave (run closure-6, on the same flow up to the trunk widening, gave the same
figures):

.. list-table:: Tree of run closure-7, slow corner
   :header-rows: 1

   * - Stage
     - Parasitics
     - Insertion
     - Skew
   * - Clock step
     - placement estimate
     - 3.446 ns
     - 0.535 ns
   * - Detailed route, before the ECO
     - the flow's extraction
     - 3.455 ns
     - 0.888 ns
   * - After the four ECO passes
     - the flow's extraction
     - 3.101 ns
     - 0.450 ns
   * - After the ECO (``check-clock``)
     - sign-off extraction
     - 3.101 ns
     - 0.450 ns

The clock step's estimate misses far registers: on the routed tree they came
as late as 3.455 ns through their long feed wires, 0.4 ns after the window of
0.45 ns that held 98% of the sinks (first ECO pass of runs closure-5 and
closure-6). The ECO's
trim brings them back on the extracted wires. BANK2's dout registers, the
latest sinks of run closure-3 (3.30 ns) behind a gate net that had no room for
more loads, now take their clock from a ``sg13g2_buf_16`` that the trim hangs
on the net above; after the second pass no sink was later than 3.135 ns
(runs/closure-5.rst); in runs closure-6 and closure-7 the latest sink read
3.144 ns before the fourth pass (runs/closure-6.rst).

Test
----

Scan is full and stitched by location after global placement: 13 chains on
``clk_core``, one on ``clk_sample`` and one on ``spi_sclk``. No chain ends on a
synchronizer's first stage. Memory BIST runs March C- (``up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0``) at core speed through the BIST
ports, one macro at a time, because thirteen macros at once would draw about
100 mW against a grid sized for the combine pass. It takes about 118,000
cycles.

Project checks
--------------

The sign-off command does not measure every target of the specification. The
project's own scripts in ``signoff/scripts`` cover the rest, and each has a make
target in ``signoff/scripts.mk``. They read the flow's final database and
netlist (``6_final.odb`` and ``6_final.v`` of the flow variant) and the folder
of a whole sign-off run (``build/signoff/acq_chip``). You run all of them with
``make project-checks`` once sign-off has run, or one at a time by its target.
Each prints its progress and ends with a PASS or FAIL line. A missing input, an
unreadable line or a tool error is a failure.

.. list-table::
   :header-rows: 1

   * - Target
     - What is checked
     - Limit
   * - ``check-em``
     - current density in every supply strap, ring segment, via array and pad
       connection of ``VDD`` and ``VSS``, at 1.25 times the power of the run
     - 60% of the technology LEF's ``DCCURRENTDENSITY``
   * - ``check-trunk``
     - width of every routed segment of the ``clk_core`` trunk
     - twice the layer's LEF ``WIDTH``
   * - ``check-clock``
     - ``clk_core`` insertion delay from the pad and skew over every
       flip-flop and SRAM clock pin, slow corner, sign-off parasitics, 5% OCV
     - 3.5 ns and 0.6 ns
   * - ``check-idle-power``
     - standard-cell power with the engine idle against the combine pass
     - 15%
   * - ``power-windows``
     - static drop and supply current density in the combine pass, passes B
       and D, each macro's BIST and idle, at 1.25 times each window's power
     - 2% per rail, 60% of the LEF limit
   * - ``check-utilization``
     - square core and standard-cell utilization of the area that macros and
       their halos leave
     - 52%, within 2 points once frozen
   * - ``scan-shift-sim``
     - shift through every chain of the scan netlist
     - 15 chains (13 on ``clk_core``, one on ``clk_sample``, one on
       ``spi_sclk``), no mismatch
   * - ``reset-xcheck``
     - four-state values of ``irq``, ``spi_miso``, its enable and
       ``scan_out`` after reset, on the RTL and on the final netlist
     - never unknown
   * - ``bist-netlist``
     - the bench's BIST test on the final netlist
     - BIST_PASS with BIST_RESULT clear
   * - ``check-antenna-strict``
     - antenna ratios on the final GDS, the SRAMs' and I/O cells' own wiring and
       gates included, with a diode or driver counted only from the metal that
       joins it (a copy of the kit's antenna deck made at run time)
     - 200, the technology LEF's limit; a ratio up to 220 may stand
   * - ``check-pad-drc``
     - the kit's main deck and extra rules (``sg13g2_maximal.drc``) on the pad
       ring cut out of the final GDS: four bands from 60 to 370 um inside the
       die edges
     - no marker
   * - ``check-spares``
     - release 1.2's spare clusters: ties, loads, placement status, spread
       and the nearest clock branch net with room for a leaf
     - 12 clusters, 24 spare flip-flops, 50 um spread, a branch net with
       fewer than 8 loads within 100 um
   * - ``check-revision``
     - the tie cell that each of the 16 REVISION read-data bits traces to
     - one revision tie a bit, the value of the release (0x0102)

Sign-off's ``antenna`` check runs ``check_antennas``, which reads the routed
wires alone, and its ``drc`` reads no cut inside a pad and leaves the extra rules
out of a release run of this size. ``check-antenna-strict`` and
``check-pad-drc`` stand in for what they leave out. Both run beside the other
checks, since each takes half an hour or more. ``check-antenna-strict`` passes
a marker whose largest cumulative metal ratio is 220 or less, as the tool
documentation allows for this deck ('signoff help closing', ihp-sg13g2), and
lists it. ``check-pad-drc`` leaves out the density rules, which need the whole
die and which sign-off judges; Pad.fR, which the kit's bond pad breaks against
its own I/O cell, as sign-off notes; inside the flow platform's bond pad, up to
144 Pad.kR markers in each of its orientation variants, the count that the
bond pad gives alone (TopVia2 under its opening), and one Pad.d1R, a
recommended rule that it breaks against its own I/O cell's Activ (8.1 um
against 11.2); and markers within 1 um of a band's cut line, told in the cells
that stand in the bands untransformed (the bands themselves, the clipped seal
ring and fill cells), whose coordinates are the die's. A bond pad
variant with more markers than that counts them all. The check lists each
kind with its count. ``make check-cases`` (in CI) runs both checks on small
layouts that the project writes (tests/cases): a gate under a 60 um Metal2
plate and a VDD pad with a grid's via array over its own TopMetal2 pin must
fail; a gate under a 7.1 um plate (ratio about 209), a lone VDD pad and the
lone bond pad, with its 144 Pad.kR markers, must pass.

The SRAMs' own wiring from an input pin to its gates already takes part of the
antenna limit: each input's LEF entry states it as ANTENNAMAXAREACAR, up to
70.2 of the 200 of the technology LEF's cumulative limit, but
``check_antennas`` and ``repair_antennas`` count only the routed wire over the
gate area. The flow therefore reads the SRAMs from run-time copies of their
LEFs (``flow/sram_antenna_lef.py``, made by ``make views``) in which each
input's gate area is scaled by (200 - its own ratio) / 200. The routed wire
then meets the limit over the scaled area exactly when the routed wire and
the SRAM's own wiring together meet it over the real area, so the route
stage's antenna repair and each ECO's repair rounds protect these inputs where
they need it, and sign-off's ``antenna``, which reads the database with these
masters, judges them the same way. Nothing else in the LEF changes. ``make
check-cases`` checks the scaling on a small LEF and that an own ratio at the
limit, or two different limits, stop the script.

``check-spares`` and ``check-revision`` run from release 1.2 on, which names
them in ``RELEASE_CHECKS`` together with ``SPARE_FLOPS=24``. The section Spare
cells describes both.

Supply current
~~~~~~~~~~~~~~

``check-em`` takes the currents from ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` of one or more sign-off runs and the widths from the
special wires of the routed database. Each resistor of the grid model is placed
on the layout. A wire segment takes the narrowest supply shape under either of
its ends, and its limit is that width times the layer's value in mA per um.
The resistors that cross one via array are summed, and the array's limit is its
cut count times the cut layer's value. Resistors inside a cell (standard-cell
pins, SRAM and pad metal) are counted and left to the kit's own rating. A
resistor that lies on no wire, via or cell fails the check. The currents are
scaled by ``EM_SCALE`` (1.25) before they are judged, since the grid is linear.
For the design review you can name several runs, for example the combine
pass, a correlation period and BIST, and the worst current of each element is
judged:

.. code-block:: sh

   make check-em EM_RUNS="build/signoff/acq_chip build/signoff/acq_chip_bist"

The report lists the five worst elements of each layer with their share of the
LEF limit and the run that gave it.

Clock trunk and tree
~~~~~~~~~~~~~~~~~~~~

``check-trunk`` follows ``clk_core`` from the core side of its pad through
every cell with one signal input and one output, and keeps the nets that lead
to a clock gate (``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``). Every routed path
segment of those nets, non-default rules included, must be at least twice its
layer's ``WIDTH``. An unrouted trunk net fails.

``check-clock`` times the routed database in OpenROAD with the slow Liberty
views, the sign-off SPEF of the slow corner and the functional SDC, with
propagated clocks. The sinks are the clock pins of every ``clk_core``
flip-flop and every SRAM clock pin that the clock reaches. Insertion delay is
the latest late arrival at a sink. Skew is the spread of arrivals within the
late analysis and within the early analysis, and the wider one is judged. A
sink behind an odd number of inverters is measured from the falling edge.
Every clock net must carry parasitics, and every flip-flop must have a clock.
Spare flip-flops (instances named ``spare_*``) have their clocks tied low, so
they are left out of that count by name. Their number is printed and must equal
``SPARE_FLOPS``, which is 0 unless you set it (24 for release 1.2). A spare
flip-flop that a clock reaches fails the check.

Idle power
~~~~~~~~~~

``check-idle-power`` runs the workload test on the final netlist in Verilator,
with cell models written from the slow Liberty and without tracing, and counts
the toggles of every net between the bench's FIGUREs ``combine_start_ns`` and
``combine_end_ns``, and ``idle_start_ns`` and ``idle_end_ns``. The netlist run
must print the same FIGUREs and notes as the RTL run and end in BENCH PASS.
OpenROAD reads the counts as SAIF with the sign-off SPEF at the slow corner and
sums standard-cell power by group: the clk_core trunk from its pad to the clock
gates, the root gates, the registers on the free clock, leakage and the rest.
SRAMs and pads are reported beside them. The check takes about 6 minutes.

``power-windows`` runs the same simulation of the workload and of the BIST test
and adds passes B and D of period 1 (``pass_b_*`` and ``pass_d_*``) and the BIST
of each macro (``bist_<macro>_*``). Each window gets its power, a static IR
analysis of both rails from the supply feed points of ``[power.sources]``, and
the EM check of ``check-em`` at 1.25 times its power, so the grid is judged on
its worst window.

``check-idle-power`` passes when the idle window draws less than 15% of the
combine window's standard-cell power. ``power-windows`` passes when every window
stays under 2% of static drop on each rail and every supply element under 60%
of the LEF limit, both at 1.25 times the window's power.

Utilization
~~~~~~~~~~~

``check-utilization`` sums the area of the standard cells (fill and decap cells
left out) and divides it by the core area less the union of the SRAMs grown by
their halo (``ACQ_HALO`` of the flow configuration) and clipped to the core.
The core must be square to one row height. Until RTL freeze the utilization
must not exceed 54%. At RTL freeze the core is set from the routed cell area at
52%, and from then on you run the check with ``UTILIZATION_FROZEN=1``, which
holds it between 50% and 54%.

Simulations
~~~~~~~~~~~

``scan-shift-sim`` runs the scan netlist in Icarus with the kit's cell models,
with ``test_mode`` and ``scan_en`` at 1 and all clocks at 40 ns. Flip-flop
outputs get 0.1 ns in the models, so that a flop deeper in the clock tree
still sees its neighbour's old value. Random bits are shifted into every
``scan_in`` for as many cycles as the netlist has scan flops, plus 64, and the
depth at which each ``scan_out`` repeats its input is measured. Three more
passes with one clock each assign every chain to exactly one clock. The depth
equals the chain's flop count, or one less when falling-edge flops head the
chain. Spare flip-flops (``spare_*``) are in no chain and are left out of the
scan flop count, and their number must equal ``SPARE_FLOPS``, as in
``check-clock``. The floorplan check of CI leaves them out of its chain count
in the same way.

``reset-xcheck`` runs four-state in Icarus. Every input is unknown for the
first 10 ns, ``rst_n`` is low for 2 us with the clocks running, and the outputs
are then sampled on every ``clk_core`` edge for 12 us, across one SPI read of
ID. The RTL's datapath registers without reset may stay unknown inside; only
the outputs count. The target runs the same script on the RTL files that
``design.json`` lists and on the final netlist.

``bist-netlist`` builds the bench with the final netlist, the kit's cell and
SRAM models and random initial values in Verilator, runs ``+test=bist``, and
passes on BENCH PASS with all 13 SRAM macros present in the netlist.

Floorplan
---------

The die is 3150 um square. The I/O cells stand behind the 70 um bond pads and
the 70 um seal-ring margin, and are 180 um deep, so the pad ring ends 320 um
from the die edge. The core is a square of 2271.84 x 2271.78 um (4733 sites by
601 rows) with its lower-left corner at (439.20, 438.48), fixed at RTL freeze.
The 118 um between the core and the pad ring hold the core ring and the pad
connections.

Core size
~~~~~~~~~

The core is a square at 52% utilization of the area that the SRAMs and their
halos leave. Before layout it was sized from the synthesized cell area, grown
by everything that the flow adds after synthesis. The figures of that estimate
are those of the RTL with ``DOPPLER_OUTPUTS`` = 8 (run ``columns-3``), with the
ABC buffers and the tie cells counted apart.

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - Area (um2)
   * - Logic
     - 40,304 cells without buffers or ties, 4,767 of them flip-flops
     - 569,121
   * - Tie cells
     - one per flip-flop without reset (4,521)
     - 32,812
   * - Scan
     - 4,767 flip-flops from ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, 14.5 um2 each
     - 69,200
   * - Electrical repair
     - 8.1% of the logic, as measured in run ``columns-1``
     - 46,100
   * - Setup repair
     - 5% of the logic (1.3% in run ``columns-1``, with paths still failing)
     - 28,500
   * - Clock tree
     - about 700 buffers of 16 um2 for 4,800 sinks at 8 a cluster
     - 11,200
   * - SRAM hold
     - 700 delay cells of 16.3 um2 ahead of the shared buses
     - 11,400
   * - Other hold
     - 1% of the logic
     - 5,700
   * - Total
     -
     - 774,000

With 80 um channels, 20 um halos and 40 um between SRAMs whose backs meet,
the west column alone needs 2299 um, so the first layouts used a 2350 um core,
in which the cells filled 36.4% of the free area (run ``columns-3``). At RTL
freeze (commit 9d4b003) the core was set from the cell area of the built clock
tree of run ``columns-4``, 813,443 um2, which the tree, scan and repairs had
already grown.

The channels must stay 80 um wide. Each carries the data, address and control
nets of two SRAMs, up to about 270 of them, out of its mouth on Metal3 and
Metal5, and a 60 um channel has about 220 horizontal tracks at the routing
adjustments. With 60 um channels and 20 um halos on a 2252.88 um core, global
routing overflowed 1,426 times, mostly at the mouths of the WORK0 to WORK1,
BUF0 to BUF1 and BANK4 to BANK5 channels (run ``frozen-60``). The outline
therefore comes from wider halos and closer backs instead. Each SRAM keeps
cells 30 um away, which leaves the 20 um in the middle of each channel for the
wrappers' output registers, and two SRAMs whose backs meet stand 10 um apart
inside their overlapping halos. The west column then needs 2268.76 um and the
east column 2259.86 um. On a core of side S the SRAMs and halos keep out

* west: 814.90 um x (S - 60 um), the column less the 20 um free strip of each
  of its three channels,
* east: 814.86 um x 2179.86 um, the column less three free strips and the
  CODE to BANK0 channel with the gap.

The free area S^2 - 814.90 (S - 60) - 1,776,300 um2 equals 813,443 / 0.52 =
1,564,300 um2 at S = 2266.9 um, which the west column just exceeds. The core
is 4733 sites wide and 601 rows high, 2271.84 x 2271.78 um, so that the gaps
are 3.0 um in the west and 11.9 um in the east, and the cells of run
``columns-4`` fill 51.4% of the free area. The floorplan check recomputes the
utilization from every placed database, and ``check-utilization`` holds the
routed database between 50% and 54%.

SRAM columns
~~~~~~~~~~~~

The SRAMs stand in two columns against the west and east core edges, flush
with the edge, and every pair turns its pin edge to a shared horizontal
channel of 80 um. The pins lie on the long bottom edge in orientation R0, so
an SRAM whose pins face north is mirrored about the x axis (MX). Two SRAMs
whose backs meet are 10 um apart, inside their halos.

.. list-table::
   :header-rows: 1

   * - Column
     - North to south
   * - West
     - BUF0 (pins south), channel, BUF1 (north), gap, BANK4 (south), channel,
       BANK5 (north), BANK6 (south), channel, BANK7 (north)
   * - East
     - WORK0 (south), channel, WORK1 (north), CODE (south), channel and gap,
       BANK0 (north), channel, BANK1 (north), BANK2 (south), channel, BANK3
       (north)

The height that is left in each column goes to its gap. In the west the gap
between BUF1 and BANK4 is 3.0 um high, so the front-end, reset and clock nets
from the west pads, with the ``clk_core`` trunk, take the BUF0 to BUF1 and
BANK4 to BANK5 channels. In the east the channel between CODE and BANK0 is
widened to 92 um, and the east 60 um of its free rows are a fence for the four
registers that sample MOSI and the six cells between them and the pad, beside
the SPI pads (``flow/mosi_region.tcl``). MOSI changes 16 ns after the falling
edge of ``spi_sclk`` and is sampled on the next rising edge, which leaves the
pad and the first register about 1.6 ns at the slow corner, too little for a
register in the central column (-0.51 ns after the clock tree in run
``frozen``). The rest of the SPI unit works on whole SCLK periods. The logic
fills the central column, 702 um wide, into which every channel opens. The placer puts the capture logic and the FFT near
the north end, where BUF0, BUF1, WORK0, WORK1 and CODE are, and the combiner
between the banks. No signal crosses an SRAM: the global routes of run
``columns-2`` have no segment over an SRAM's interior.

Each SRAM has a 30 um halo, kept by a placement blockage and by cutting the
cell rows under the SRAM and its halo. The cells that remain in a channel are
mostly the wrappers' output registers, which belong next to the pins. Where
a channel opens into the central column, a partial blockage holds the cell
density to 40% over the first 60 um of the column, so that the channel's
nets find tracks to fan out on. With 60 um channels and no such blockage,
198 of the 207 overflowing cells of the global route (run ``columns-1``)
lay at three of these mouths. The script finds the thirteen SRAMs by
their master and instance names (``u_core/u_buf0/macro`` and so on), so a
renamed or missing SRAM stops the floorplan.

A second arrangement, rows of three SRAMs along the north and south edges with
each pair of rows facing a shared channel, needs a core at least 2354 um wide
(three SRAMs abut in a row), and its channels open only at the core's east and
west edges. Placed on a 2360 um core (run ``rows-1``), it overflowed 33,073
times in the global route against 247 for the columns with the same settings
(run ``columns-1``), and its worst placed slack was -3.97 ns against
-1.37 ns. The columns were kept.

Power grid
----------

The core supply is a ring on TopMetal1 (vertical sides) and TopMetal2
(horizontal sides) around the core, a mesh of TopMetal1 and TopMetal2 straps
over the whole core, Metal1 rails along the cell rows, and Metal5 straps
across each SRAM. Signals use Metal2 to Metal5, so the grid leaves Metal2 to
Metal4 free except for the via stacks from Metal1 to TopMetal1.

Load
~~~~

The grid was sized before any power was measured, from an estimate of 40 to
80 mW of core power in the combine pass, for the upper value: 1.25 x 80 mW =
100 mW, which at the slow corner's 1.08 V is 92.6 mA in each of VDD and VSS.
The measured windows lie far below it. Passes B and D of a correlation period
draw the most, 32.9 mW, against 24.7 mW in the combine pass and 19.4 to
20.8 mW in a macro's BIST (record ``power_windows``, run ``final``). The SRAMs take little of
it in the combine pass, because the eight banks are read once in 80 cycles,
so the current is assumed to flow into the central column.

.. list-table:: Limits at 100 mW
   :header-rows: 1

   * - Limit
     - Value
   * - Static drop, each rail
     - 2% of 1.08 V, 21.6 mV (the same as 1.6% at 80 mW)
   * - Metal1
     - 0.6 mA/um (60% of 1 mA/um)
   * - Metal5
     - 1.2 mA/um (60% of 2 mA/um)
   * - TopMetal1, TopMetal2
     - 9.0 and 9.6 mA/um (60% of 15 and 16 mA/um)
   * - Via1 to Via4, TopVia1, TopVia2
     - 0.24, 0.84 and 6.0 mA a cut (60% of 0.4, 1.4 and 10)

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width and pitch
   * - Core ring, each net
     - TopMetal1, TopMetal2
     - 25 um, 5 um apart, 5 um outside the core
   * - Vertical straps
     - TopMetal1
     - 3 um, 75.6 um pitch for each net
   * - Horizontal straps
     - TopMetal2
     - 10 um, 75.6 um pitch for each net
   * - Rails
     - Metal1
     - 0.44 um, every cell row
   * - SRAM straps
     - Metal5
     - 2 um, 30 um pitch for each net, over each SRAM

The drop budget of 21.6 mV is shared as 6 mV for the pad connections and the
ring, 6 mV for the mesh, 2 mV for the via stacks, rails and SRAM straps, and
7.6 mV for uneven load.

* Ring. A side fed by one supply pad of a net carries at most a quarter of
  the current, 23 mA, half of it each way over about 1200 um. A 25 um
  TopMetal1 ring has 0.00084 ohm/um, so the drop is
  11.6 mA x 1.0 ohm / 2 = 5.8 mV.
* Mesh. The TopMetal2 straps act as a sheet of 0.0145 x 75.6 / 10 =
  0.11 ohm/square across the core. Half of the current enters from each of
  the east and west rings, crosses the 784 um of an SRAM column and spreads
  over the 702 um central column:
  (46.3 mA / 2272 um) x 0.11 x (784 + 702 / 8) um = 2.0 mV. The TopMetal1
  straps (0.53 ohm/square) carry current from the north and south rings in
  parallel and lower this further.
* Rails. A Metal1 rail feeds 37.8 um on each side of a TopMetal1 strap. At
  the central column's 0.053 uA/um2, a rail carries 7.5 uA there and drops
  0.04 mV.
* SRAMs. One SRAM under BIST at 106 MHz uses about 9 mA (about 92 pJ a read
  in the typical view). Its eleven Metal5 straps of each net cross ten
  TopMetal1 straps, so a strap segment carries about 0.04 mA.

The same figures give the current density. The ring carries 23 mA against
its 225 mA limit, a TopMetal2 strap end at most 5 mA against 96 mA, a
TopMetal1 strap at most 5 mA against 27 mA, a Metal5 SRAM strap 0.5 mA
against 2.4 mA, and a Metal1 rail 0.01 mA against 0.26 mA. The narrowest
cuts are the stacks from Metal1, each carrying two rail halves, 15 uA against
0.24 mA a cut. Ring width therefore comes from the drop along the ring
between sparse pads, and the strap widths from the mesh drop with a margin
for the estimate. The straps take 8% of TopMetal1 and 26% of TopMetal2 in the
core, under the 70% density limit. These figures rest on the power estimate.
The IR and EM scripts judge the grid on the measured combine pass.

On the east and west sides the mesh's TopMetal2 straps run on through the
core ring into the pad ring's supply rails, which run through every I/O cell
and join every pad. On the north and south sides each core supply pad has its
own strap into the ring (``flow/pad_straps.tcl``, before global routing). The
ring is VSS inside and VDD outside. A VDD pad is joined on TopMetal2, from the
VDD ring to the pad's TopMetal2 pin 141.5 to 156.5 um from its outer edge. A
VSS pad is joined on TopMetal1, which passes under the VDD ring, from the VSS
ring to the pad's TopMetal1 rail 160 to 178 um from its outer edge, with
TopVia2 arrays where it crosses the VSS ring. The strap spans 60 um, 10 um in
from the pad's sides, and leaves 3 um to the other net's TopMetal1 straps, so a
VSS strap can fall into two parts. Each part is split into pieces of at most
28 um, 5 um apart, because the kit allows metal wider than 30 um only with
slits. The mesh's TopVia2 arrays under a VSS piece are replaced by one array over
the whole crossing with its ring.

A pad joins its own TopMetal1 and TopMetal2 supply pins with TopVia2 of its
own. Where pdngen's ring meets such a pin, on the east and west VDD pads, its
array over the pin would overlap the pad's cuts (TV2.a and TV2.b), so
``flow/pad_straps.tcl`` removes every TopVia2 array that lies over a pad's
TopMetal2 supply pin of the same net; the ring's strap meets that pin on
TopMetal2. Arrays over the pads' TopMetal1 rails, where a pad has no TopVia2,
stay: they feed the east and west VSS pads.

Pad order
---------

The 64 pads stand 16 to a side at a pitch of 152 um, with I/O fillers between
them and corner cells at the corners. Each side has three core supply pads,
one IOVDD and one IOVSS pad. The front-end, clock and reset pads sit on the
west side level with the gap between BUF1 and BANK4, with ``clk_core`` at its
centre. The SPI pads sit on the east side level with the channel between CODE
and BANK0. Scan chain 13 (``clk_sample``) has its pads on the west side and
chain 14 (``spi_sclk``) on the east side, near the logic they serve.

.. list-table:: West side, bottom to top
   :header-rows: 1

   * - Position
     - Pads
   * - 1 to 4
     - ``scan_out[13]``, ``scan_in[13]``, VDD, IOVSS
   * - 5 to 8
     - ``test_mode``, ``scan_en``, VSS, ``rst_n``
   * - 9 to 12
     - ``fe_q[1]``, ``fe_q[0]``, ``clk_core``, ``clk_sample``
   * - 13 to 16
     - ``fe_i[0]``, ``fe_i[1]``, VDD, IOVDD

.. list-table:: North side, left to right
   :header-rows: 1

   * - Position
     - Pads
   * - 1 to 4
     - ``scan_in[2]``, ``scan_out[2]``, VDD, ``scan_in[3]``
   * - 5 to 8
     - IOVSS, ``scan_out[3]``, ``scan_in[4]``, VSS
   * - 9 to 12
     - ``scan_out[4]``, ``scan_in[5]``, ``scan_out[5]``, IOVDD
   * - 13 to 16
     - ``scan_in[6]``, VDD, ``scan_out[6]``, ``scan_in[7]``

.. list-table:: East side, bottom to top
   :header-rows: 1

   * - Position
     - Pads
   * - 1 to 4
     - ``scan_in[0]``, ``scan_out[0]``, VSS, IOVDD
   * - 5 to 8
     - ``scan_in[1]``, ``scan_out[1]``, VDD, ``irq``
   * - 9 to 12
     - ``spi_miso``, ``spi_sclk``, ``spi_mosi``, ``spi_cs_n``
   * - 13 to 16
     - IOVSS, VSS, ``scan_in[14]``, ``scan_out[14]``

.. list-table:: South side, left to right
   :header-rows: 1

   * - Position
     - Pads
   * - 1 to 4
     - ``scan_out[7]``, ``scan_in[8]``, VSS, ``scan_out[8]``
   * - 5 to 8
     - IOVDD, ``scan_in[9]``, ``scan_out[9]``, VDD
   * - 9 to 12
     - ``scan_in[10]``, ``scan_out[10]``, IOVSS, ``scan_in[11]``
   * - 13 to 16
     - ``scan_out[11]``, VSS, ``scan_in[12]``, ``scan_out[12]``

.. list-table:: Supply pads by side
   :header-rows: 1

   * - Side
     - Core supply
     - I/O supply
   * - West
     - ``pad_vdd_0``, ``pad_vss_0``, ``pad_vdd_1``
     - ``pad_iovss_0``, ``pad_iovdd_0``
   * - North
     - ``pad_vdd_2``, ``pad_vss_1``, ``pad_vdd_3``
     - ``pad_iovss_1``, ``pad_iovdd_1``
   * - East
     - ``pad_vss_2``, ``pad_vdd_4``, ``pad_vss_3``
     - ``pad_iovdd_2``, ``pad_iovss_2``
   * - South
     - ``pad_vss_4``, ``pad_vdd_5``, ``pad_vss_5``
     - ``pad_iovdd_3``, ``pad_iovss_3``

Spare cells
-----------

From release 1.2 the die carries spare cells, so that a later fix can be made
in the metal layers alone, and REVISION comes from tie cells that wiring alone
can change. Both are added by an ECO on release 1.1's final database. Nothing
else in function changes.

The spare cells are physical only. The ECO script creates them by name,
``spare_UNIT_N_CELL``, in twelve clusters of the 20 cells below, 321 um2 of
sites a cluster. Every input is tied: the flip-flops' resets to the tie-high
cell, every other input (clock, data, scan enable and scan input included, and
the diodes) to one of the four tie-low cells, at most eight inputs a tie.
Outputs drive nothing. The cells are fixed and marked do-not-touch. The spare
flip-flops are in no scan chain and no clock reaches them, so every check that
counts flip-flops (``check-clock``, ``scan-shift-sim`` and the floorplan check
of CI) leaves them out by name and holds their number to ``SPARE_FLOPS``.

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Use
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbp_1``
     - scan flip-flop with reset
   * - ``mux``, ``xor``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - logic
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - logic
   * - ``aoi``, ``oai``, ``inv0``, ``inv1``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_inv_1``
     - logic
   * - ``buffer``
     - ``sg13g2_buf_16``
     - a clock leaf of the tree's own master
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - antenna repair
   * - ``low0`` to ``low3``, ``high``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - ties of the cluster's inputs

The clusters follow the units where fixes are most likely: two in the
register file, one each in the sequencer and the SPI block, two in the FFT,
one in the correlator, three in the combiner, one in capture and one in BIST.
A unit's region is the middle 90% of its named cells' places in x and in y,
split into one tile a cluster along its longer side. The central column is
about 54% full, so a cluster cannot be legalized into a small window with the
other cells locked. The script therefore ranks windows of 96 sites by 10 rows
(46 x 38 um) in each tile by their free sites, and takes the freest window
that holds the cluster and has a clock branch net with fewer than 8 loads
within 90 um of its middle. A branch net drives leaf buffers, so a spare
``buffer`` can join it as a new leaf. The cells go widest first into the
smallest free gap that fits them, rows nearest the window's middle first, so
the flip-flops get gaps of at least 18.24 um and no placed cell moves.

``check-spares`` reads the database and fails on a spare input that is not on
a tie of its cluster or is at the wrong level, a spare output with a load, a
tie with a load outside its cluster or over 8 loads, a spare cell that is not
fixed or not do-not-touch, a cluster spread over more than 50 um, a cluster
whose cells differ from the list above, a cluster count other than 12, a spare
flip-flop count other than ``SPARE_FLOPS``, and a cluster with no clock branch
net with fewer than 8 loads within 100 um (Manhattan distance from the
cluster's centre to the net's nearest pin). Its report on the database of run
``spare-3``:

.. list-table::
   :header-rows: 1

   * - Unit
     - N
     - Centre x, y (um)
     - Spread (um)
     - Nearest branch net with room
     - Loads
     - Distance (um)
   * - bist
     - 1
     - 1657.0, 1727.5
     - 46.1
     - ``clknet_6_58__leaf_u_core.combiner_clk``
     - 5
     - 29.1
   * - capture
     - 1
     - 1280.6, 2262.3
     - 46.1
     - ``clknet_6_33__leaf_u_core.engine_clk``
     - 4
     - 84.2
   * - combiner
     - 1
     - 1864.8, 608.6
     - 45.1
     - ``clknet_6_21__leaf_u_core.combiner_clk``
     - 5
     - 34.8
   * - combiner
     - 2
     - 1750.1, 1247.4
     - 46.1
     - ``clknet_6_52__leaf_u_core.combiner_clk``
     - 5
     - 26.4
   * - combiner
     - 3
     - 1865.3, 1290.9
     - 46.1
     - ``clknet_6_54__leaf_u_core.combiner_clk``
     - 5
     - 39.1
   * - correlator
     - 1
     - 1318.6, 2528.8
     - 46.1
     - ``clknet_6_42__leaf_u_core.engine_clk``
     - 4
     - 49.2
   * - fft
     - 1
     - 1870.6, 2254.8
     - 46.1
     - ``clknet_6_54__leaf_u_core.engine_clk``
     - 4
     - 51.9
   * - fft
     - 2
     - 1803.1, 2651.7
     - 45.6
     - ``clknet_6_63__leaf_u_core.engine_clk``
     - 4
     - 37.7
   * - regs
     - 1
     - 1468.3, 1566.8
     - 46.1
     - ``clknet_3_2__leaf_u_core.regs_clk``
     - 6
     - 31.9
   * - regs
     - 2
     - 1602.7, 1761.5
     - 46.1
     - ``clknet_3_6__leaf_u_core.regs_clk``
     - 7
     - 38.5
   * - sequencer
     - 1
     - 1621.9, 1753.9
     - 46.1
     - ``clknet_6_12__leaf_u_core.engine_clk``
     - 5
     - 42.1
   * - spi
     - 1
     - 1631.3, 1767.2
     - 41.8
     - ``clknet_6_12__leaf_u_core.engine_clk``
     - 5
     - 19.6

In all, 240 spare cells with 24 flip-flops take 3,853.8 um2. The nearest
branch net is not always of the unit's own gated clock: a fix that needs a
register of another clock takes a spare flip-flop of a neighbouring cluster.

REVISION from tie cells
~~~~~~~~~~~~~~~~~~~~~~~

The register file reads REVISION through a wrapper, ``acq_revision_tie``,
that holds two tie-high and two tie-low cells and wires bit ``i`` to the tie of
index ``i mod 2`` of the bit's level. Synthesis keeps the cells, so no constant
reaches the read multiplexer, and no tie drives more than 8 bits whatever the
value. On the database, each read-data register of bits 0 to 15 has one
``mux2`` in front of its D input that passes its tie on a valid read of 0x0D
and the old read data otherwise. The decode takes an ``and4``, a ``nor4`` and
two ``and2``, so the change is 24 cells with the ties.

To set another number by wiring alone, move a bit's ``eco_revision_mux_i/A1``
from its tie-low net to the tie-high net of the same index, or back. Release
1.2 reads 0x0102. ``check-revision`` traces each read-data bit's D cone back
to the revision ties, fails on a bit that reaches none or more than one, and
fails unless the ties give the release's value.
