Ilmenau-ACQ interface specification
===================================

This document gives what a host and a board see of Ilmenau-ACQ: the pins, the
SPI protocol, the registers, and the outcome of every pair of requests that can
meet. The arithmetic behind the results is in the design specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Function
   * - ``clk_core``
     - in
     - west
     - core clock, 106 MHz
   * - ``clk_sample``
     - in
     - west
     - sample clock from the front end, 2.048 MHz
   * - ``rst_n``
     - in
     - west
     - chip reset, active low, asynchronous assertion
   * - ``fe_i[1:0]``, ``fe_q[1:0]``
     - in
     - west
     - samples, sign in bit 1 and magnitude in bit 0, taken at the rising edge
       of ``clk_sample``
   * - ``spi_sclk``
     - in
     - east
     - SPI clock, 25 MHz at most, low while idle
   * - ``spi_cs_n``
     - in
     - east
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - east
     - SPI data in, taken at the rising edge of ``spi_sclk``
   * - ``spi_miso``
     - tri-state out
     - east
     - SPI data out, changed at the falling edge of ``spi_sclk``, driven only
       while ``spi_cs_n`` is low
   * - ``irq``
     - out
     - east
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - west
     - 0 in operation, 1 for scan test
   * - ``scan_en``
     - in
     - west
     - scan shift enable, 0 in operation
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - north, south, east, west
     - scan chains

The core supply is six ``VDD`` and six ``VSS`` pads, three on each side, and
each side also has one ``IOVDD`` and one ``IOVSS`` pad.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Requirement
   * - ``fe_i``, ``fe_q``
     - valid from 220 ns after the rising edge of ``clk_sample`` to 2 ns after
       the next rising edge
   * - ``spi_mosi``, ``spi_cs_n``
     - valid 16 ns after the falling edge ahead of the sampling rising edge of
       ``spi_sclk`` (16 ns of the 40 ns period)
   * - ``spi_miso``
     - launched on the falling edge of ``spi_sclk``, 8 ns of output delay
   * - ``rst_n`` to ``spi_cs_n``
     - at least 100 ns from ``rst_n`` rising to ``spi_cs_n`` falling
   * - ``spi_cs_n`` high between frames
     - at least 40 ns (one SCLK period)

SPI protocol
------------

The interface is an SPI slave in mode 0, most significant bit first. A frame
starts with ``spi_cs_n`` falling. The first byte holds the direction in bit 7
(1 is a read) and the register address in bits 6:0.

* A write frame has four data bytes after the address byte. The write takes
  effect within four core cycles once the 32nd data bit has been taken, even
  if ``spi_cs_n`` rises right after that bit. Bits after the 32nd are ignored.
* A read frame has one dummy byte after the address byte, then ``spi_miso``
  carries the 32 data bits. The value is the register as the core saw it during
  the dummy byte.
* ``clk_core`` must run whenever ``rst_n`` is high. SPI frames sent while it is
  stopped are outside this specification: a read can return an earlier read's
  data, and a write can be lost or applied late.
* ``spi_miso`` is 0 during the address and dummy bytes, in the data bytes of a
  write frame and after the 32nd data bit of a read frame. It is released as
  soon as ``spi_cs_n`` rises.
* A frame that ends before its 32nd data bit has no effect. Raising
  ``spi_cs_n`` resets the bit counter, so the next frame starts clean.

Registers
---------

All registers are 32 bits. Unlisted addresses read 0, and writes to them, and to
read-only registers, are ignored. Bits outside the listed fields read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x414351nn
     - 31:8 0x414351, 7:0 ``DOPPLER_OUTPUTS``
   * - 0x01
     - COMMAND
     - W
     - 0
     - 0 CAPTURE, 1 SEARCH, 2 BIST, 31:3 ignored; reads 0
   * - 0x02
     - RESET
     - RW
     - 0
     - 0 CAPTURE_RESET, 1 ENGINE_RESET; each holds its part in reset while 1
   * - 0x03
     - STATUS
     - R
     - 0
     - 0 CAPTURE_BUSY, 1 CAPTURE_VALID, 2 SEARCH_BUSY, 3 SEARCH_DONE,
       4 BIST_BUSY, 5 BIST_DONE, 6 BIST_PASS, 10:8 PHASE, 19:16 PERIOD
   * - 0x04
     - IRQ_STATUS
     - R, write 1 to clear
     - 0
     - 0 CAPTURE_DONE, 1 SEARCH_DONE, 2 BIST_DONE, 3 ERROR
   * - 0x05
     - IRQ_ENABLE
     - RW
     - 0
     - as IRQ_STATUS
   * - 0x06
     - ERROR
     - R, write 1 to clear
     - 0
     - 0 BUSY, 1 PRN, 2 NO_CAPTURE, 3 IN_RESET, 4 COMMAND
   * - 0x07
     - SEARCH_CONFIG
     - RW
     - 0
     - 0 SYSTEM (0 GPS, 1 BeiDou), 13:8 PRN
   * - 0x08
     - NCO_WORD
     - RW
     - 0
     - 31:0 carrier phase step per sample, ``f = NCO_WORD * 2.048 MHz / 2^32``
   * - 0x09
     - BIST_RESULT
     - R
     - 0
     - 12:0 fail per macro (BUF0, BUF1, WORK0, WORK1, CODE, BANK0 to BANK7)
   * - 0x0A
     - SEARCH_CYCLES
     - R
     - 0
     - 19:0 core cycles of the last completed search
   * - 0x0B
     - PERIOD_CYCLES
     - R
     - 0
     - 15:0 core cycles of the longest period of the last completed search
   * - 0x0C
     - SEARCH_EXPONENT (release 1.1)
     - R
     - 0
     - 5:0 largest period exponent ``E_max`` of the last completed search
   * - 0x0D
     - REVISION (release 1.1)
     - R
     - 0x0101
     - 15:8 major, 7:0 minor release number
   * - 0x10 + 2e
     - PEAK_MAG (e = 0 to 7)
     - R
     - 0
     - 20:0 magnitude ``M`` of entry ``e``
   * - 0x11 + 2e
     - PEAK_INFO (e = 0 to 7)
     - R
     - 0
     - 10:0 delay, 15:12 sub-bin, 20:16 alignment ``t``, 21 sign ``s``,
       22 ALIGN_VALID, 31 ENTRY_VALID

PHASE is 0 while idle, 1 while the code spectrum is built, 2 while periods are
correlated and 3 during the combine pass. PERIOD is the period being
correlated while PHASE is 2, and 0 otherwise. SEARCH_CYCLES counts the core
cycles in which SEARCH_BUSY was 1. Every period takes the same number of
cycles, 23,736, so PERIOD_CYCLES reads 23,736 after every completed search.
``irq`` is high while any bit is set in both
IRQ_STATUS and IRQ_ENABLE. Entry 0 of the peak list is the strongest.

At the end of an operation, its busy bit clears in the same core cycle in which
its done bits are set in STATUS and IRQ_STATUS: CAPTURE_VALID for a capture,
SEARCH_DONE for a search (PHASE stays 3 until then), and BIST_DONE and
BIST_PASS for BIST. A read therefore finds the operation either running or
done. Only an abort by CAPTURE_RESET or ENGINE_RESET clears the busy bit
without a done bit.

SEARCH_EXPONENT and REVISION are present from release 1.1. Release 1.0 reads 0
at both addresses, so a REVISION of 0 tells you that the chip is release 1.0.
SEARCH_EXPONENT behaves as the peak list does: it reads 0 from the start of a
search until its end, takes ``E_max`` in the cycle in which SEARCH_DONE is set,
and is cleared by ``rst_n`` and ENGINE_RESET, so an aborted search leaves 0.

Every magnitude ``M`` of a search is scaled by ``2^-E_max`` of that search (one
step of ``E_max`` is a factor of two in ``M``). To compare the peaks of two
searches, for example of two coarse Doppler bins of one capture, compare
``M * 2^E_max``, or shift the ``M`` of the search with the smaller exponent
right by the difference of the two exponents.

Operations
----------

The host starts one operation at a time with a write to COMMAND.

* CAPTURE stores the next 32768 samples (16 ms) in the burst buffers. It
  clears CAPTURE_VALID and sets CAPTURE_BUSY, and at the end sets
  CAPTURE_VALID and CAPTURE_DONE. The start reaches the sample domain through
  a two-stage synchronizer. Sample 0 of the capture is the one taken at the
  second rising edge of ``clk_sample`` after the capture request rises, three
  core cycles after CAPTURE_BUSY is set, and sample ``m`` the one taken ``m``
  edges later. If you need to know exactly which samples are stored, hold
  ``clk_sample`` low from any time before the 32nd data bit of the COMMAND
  frame until CAPTURE_BUSY reads 1. This holds for a capture started right
  after another one too. After ``rst_n`` rises, let ``clk_sample`` make two
  rising edges before you hold it, because the sample domain leaves reset only
  then: a capture started earlier takes sample 0 at the fourth rising edge
  after ``rst_n`` rises. The capture ends at the rising edge of ``clk_sample``
  after the one that takes sample 32767, so the clock must run one edge past
  the last sample. CAPTURE_DONE and CAPTURE_VALID are set within eight core
  cycles after that edge.
* SEARCH latches SEARCH_CONFIG and NCO_WORD, clears SEARCH_DONE, builds the
  code spectrum, correlates the 16 periods and runs the combine pass. At the
  end it sets SEARCH_DONE in STATUS and in IRQ_STATUS, and updates
  SEARCH_CYCLES, PERIOD_CYCLES, the peak list and SEARCH_EXPONENT. The peak
  list and SEARCH_EXPONENT are cleared when the search starts.
* BIST runs March C- on each of the 13 macros in turn. It clears BIST_DONE and
  BIST_PASS when it starts. At the end it sets BIST_DONE in STATUS and
  IRQ_STATUS, BIST_PASS when no macro failed, and BIST_RESULT, which keeps its
  old value until then. It overwrites the burst buffers, so it clears
  CAPTURE_VALID when it starts. BIST makes one memory access per core cycle,
  and March C- makes ten accesses per word. The ten macros of 1024 words and
  the three of 512 words therefore take 117,760 cycles of accesses. With
  about 16 cycles more for each macro, ``irq`` rises 117,976 core cycles after
  the 32nd data bit of the COMMAND frame, and BIST_BUSY stays set until then.

A start that is refused changes nothing but ERROR, and the ERROR bit of
IRQ_STATUS. A start that meets more than one condition of the table below sets
the ERROR bit of each.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Request
     - Outcome
   * - any start while a capture, search or BIST runs
     - refused, ERROR.BUSY; the running operation goes on unchanged
   * - a COMMAND write with more than one of bits 2:0 set
     - refused, ERROR.COMMAND, and the ERROR bits that each of the requested
       starts meets
   * - a COMMAND write with bits 2:0 at 0
     - no effect
   * - SEARCH with GPS and PRN outside 1 to 32, or BeiDou outside 6 to 58
     - refused, ERROR.PRN (BeiDou GEO satellites, PRN 1 to 5 and 59 to 63,
       carry no secondary code that the hypotheses fit)
   * - SEARCH without a valid capture
     - refused, ERROR.NO_CAPTURE
   * - CAPTURE while CAPTURE_RESET is 1, SEARCH while ENGINE_RESET is 1
     - refused, ERROR.IN_RESET
   * - BIST while CAPTURE_RESET or ENGINE_RESET is 1
     - accepted
   * - a write to SEARCH_CONFIG or NCO_WORD during a search
     - the register changes, the running search keeps the values it latched
   * - a write of 1 to an IRQ_STATUS or ERROR bit in the cycle in which the
       hardware sets it
     - the bit stays set
   * - a register read during a search
     - allowed; STATUS, PHASE and PERIOD show the progress, the peak list
       and SEARCH_EXPONENT read as cleared until the search ends

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` low
     - every domain and every register returns to its reset value; SPI frames
       are ignored; memory contents are kept but CAPTURE_VALID is 0
   * - ``spi_cs_n`` high
     - clears the SPI bit counter and shift register only; a write whose 32nd
       data bit was taken still completes
   * - RESET.CAPTURE_RESET
     - aborts a capture, clears CAPTURE_BUSY and CAPTURE_VALID, and stops the
       sample domain from packing within two sample periods; no CAPTURE_DONE;
       a running search or BIST goes on
   * - RESET.ENGINE_RESET
     - aborts a search, clears SEARCH_BUSY, STATUS.SEARCH_DONE (IRQ_STATUS is
       kept), the peak list, SEARCH_CYCLES, PERIOD_CYCLES and SEARCH_EXPONENT;
       no SEARCH_DONE event;
       a capture or BIST goes on

No port accepts a transfer while the logic behind it is in reset. Samples are
not stored while CAPTURE_RESET is 1 or the sample domain is in reset. The
first frame after ``rst_n`` rises is accepted if it starts at least 100 ns
later. A command written in the first frame after a reset bit returns to 0 is
accepted.
