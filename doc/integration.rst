Ilmenau-ACQ integration notes
=============================

Ilmenau-ACQ is a snapshot GNSS acquisition die in IHP SG13G2 for rail and
container trackers. The host wakes it over SPI, it captures 16 ms of 2-bit I/Q
samples from the RF front end, searches one satellite at one coarse Doppler bin
and reports the result in a peak list. This document is for you if you place
the die in a tracker: it gives the pad frame, the pads, the supplies, the reset
and clock requirements, the test modes and the hand-off views.

The die is one flat level, ``acq_chip``. Its figures here come from run
``final`` (RTL of commit 9d4b003, ECO layout ``final_eco``) and from the whole
sign-off run on that layout, which ended in SIGNOFF OPEN and is not a sign-off.
A figure that will change with the final run says so.

Releases
--------

Release 1.3 is release 1.2 with three repairs and REVISION 0x0103. A capture
started right after another one with ``clk_sample`` held stores sample 0 at
the edge that the interface specification gives (Operations, CAPTURE), where
release 1.2 stores it two edges late. At the end of every operation the busy
bit clears in the core cycle in which the done bits are set, so a start or a
STATUS read in that cycle finds the operation running, where release 1.2
refuses a SEARCH there with ERROR.NO_CAPTURE alone and reads STATUS as
neither running nor done. The tester may drive the scan
inputs anywhere from 2.0 to 3.0 ns after its clock edge (Test modes, Scan).
With release 1.2, wait for the done bit or ``irq`` before the next start, and
let ``clk_sample`` run for two rising edges after a capture ends before you
hold it for the next one; REVISION tells the releases apart.

Release 1.3 was made as an ECO on release 1.2's final routed database, with
every pin, pad, macro, clock-tree cell and other placed cell where it was. It
adds 10 flip-flops (in the chains of their own clocks), 156 gates of the
changed cones, three clock leaf buffers and 12 repair buffers, one of them
hold delay at a scan chain head, and removes the 136 gates of the old cones
(run repairs-2). Its utilization is 53.99%.

Release 1.2 is release 1.1 with 240 spare cells in twelve clusters and a
REVISION read from tie cells. It changes no function but REVISION, which reads
0x0102. The spare cells are there for later fixes: a change that the spares of
a cluster can build is made in the metal layers alone, with every base layer
as release 1.2 drew it. The design specification (Spare cells) lists the
clusters, their cells and places.

.. list-table::
   :header-rows: 1

   * - Release
     - REVISION (0x0D)
     - SEARCH_EXPONENT (0x0C)
   * - 1.0
     - 0
     - 0
   * - 1.1
     - 0x0101
     - ``E_max`` of the last search
   * - 1.2
     - 0x0102
     - ``E_max`` of the last search
   * - 1.3
     - 0x0103
     - ``E_max`` of the last search

A metal-only revision of release 1.2 changes REVISION by wiring too: each of
its 16 bits comes from one of four tie cells beside the register file's read
multiplexer, and moving a bit's multiplexer input from the tie-low net to the
tie-high net of the same index sets it to 1. The spare cells and their tie
nets keep their names (``spare_UNIT_N_CELL``), so a fix names the cells it
uses. Such a revision keeps the pads, the pad frame and the supplies, and its
hand-off views replace release 1.2's. A trial that set REVISION to 0x0103 in
this way, with the new wires held to Metal2 to Metal4, changed six masks:
Metal2 to Metal4 and Via1 to Via3 (run revision-trial-2, by an XOR of the two
layouts).

Release 1.2 was made as an ECO on release 1.1's final routed database, with
every pin, pad, macro, clock-tree cell and other placed cell where it was. It
adds the 240 spare cells and 24 cells for REVISION (four ties, the decode and
one multiplexer for each of the 16 bits) and removes none. The spare cells
take 3,854 um2 and raise the core's utilization from 53.66% to 53.92% (run
spare-3).

Release 1.1 is release 1.0 with one functional ECO: two read-only registers,
SEARCH_EXPONENT at 0x0C (the largest period exponent ``E_max`` of the last
completed search) and REVISION at 0x0D (0x0101). With SEARCH_EXPONENT, a host
that searches several coarse Doppler bins of one satellite from one capture
can compare their peaks, as the interface specification describes. Release
1.0 reads 0 at both addresses, so your software can tell the releases apart
by reading REVISION: 0 is release 1.0, 0x0101 release 1.1. Nothing else at
the pins or in the registers differs.

The ECO was made on release 1.0's final routed database, with every pin, pad,
macro, clock-tree cell and other placed cell where it was. It adds 176 cells
(the six register flip-flops in the register file's scan chain, their own
clock leaf buffer, the new read-multiplexer gates and 13 repair buffers) and
removes 109 gates of the old read multiplexer (runs exponent-1 and exponent-3). The pad list,
the pad frame, the supplies and the timing at the pins are therefore those of
release 1.0, and the hand-off views below come from the ECO's database.

Die and pad frame
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 3150 x 3150 um, 9.92 mm2
     - design specification, Floorplan
   * - Core
     - 2271.84 x 2271.78 um, lower-left corner at (439.20, 438.48) um
     - design specification, Floorplan
   * - Seal ring
     - in the 70 um margin between the die edge and the bond pads
     - design specification, Floorplan
   * - Bond pads
     - ``bondpad_70x70``, 70 x 70 um on TopMetal2, centres 105 um from the die edge
     - pad list, run ``final``
   * - Pads
     - 64, 16 a side, at a pitch of 152 um
     - design specification, Pad order
   * - Pad centres along a side
     - from 432 um to 2712 um, counted from the lower-left corner
     - pad list, run ``final``
   * - I/O cells
     - 180 um deep behind the bond pads, so the pad ring ends 320 um from the die edge
     - design specification, Floorplan
   * - Corners
     - ``sg13g2_Corner`` cells, I/O fillers between the pads
     - design specification, Pad order

The GDS carries the seal ring and the metal, Activ and GatPoly fill. Nothing
may be bonded or routed over the die outside the bond pads.

Pad list
--------

The pads are numbered clockwise, starting at the south end of the west side:
west bottom to top (1 to 16), north left to right (17 to 32), east top to
bottom (33 to 48) and south right to left (49 to 64). The positions are the
bond-pad centres in die coordinates, origin at the lower-left corner. Every
signal pad's cell runs its driver or receiver on IOVDD, and every pad cell
joins all four supply rails of the ring. The 20 supply pads are the feed
points: the 12 core supply pads feed the core grid and the 8 I/O supply pads
the I/O ring. The current is that of each core supply pad in the combine pass
(see Supplies).

The table below is ``runs/pad_list.csv`` without its first line. ``make
pad-list`` writes that file from the final database, and it fails when the
database's pad order differs from the order that the RTL's pad ring places.
``make handoff-check`` fails when this table, the committed file and the
database disagree.

.. csv-table:: Pad list
   :header-rows: 1

   number,side,x_um,y_um,instance,cell,signal,direction,drive_ma,domain,function,feed_point,current_ma
   1,west,105.0,432.0,pad_scan_out_13,sg13g2_IOPadOut4mA,scan_out[13],out,4,I/O,scan chain 13 output on clk_sample,no,
   2,west,105.0,584.0,pad_scan_in_13,sg13g2_IOPadIn,scan_in[13],in,,I/O,scan chain 13 input on clk_sample,no,
   3,west,105.0,736.0,pad_vdd_0,sg13g2_IOPadVdd,VDD,supply,,core,core supply 1.2 V,yes,1.85
   4,west,105.0,888.0,pad_iovss_0,sg13g2_IOPadIOVss,IOVSS,ground,,I/O,I/O ground,yes,
   5,west,105.0,1040.0,pad_test_mode,sg13g2_IOPadIn,test_mode,in,,I/O,scan test mode (0 in operation),no,
   6,west,105.0,1192.0,pad_scan_en,sg13g2_IOPadIn,scan_en,in,,I/O,scan shift enable (0 in operation),no,
   7,west,105.0,1344.0,pad_vss_0,sg13g2_IOPadVss,VSS,ground,,core,core ground,yes,4.24
   8,west,105.0,1496.0,pad_rst_n,sg13g2_IOPadIn,rst_n,in,,I/O,chip reset active low,no,
   9,west,105.0,1648.0,pad_fe_q_1,sg13g2_IOPadIn,fe_q[1],in,,I/O,front-end Q sign,no,
   10,west,105.0,1800.0,pad_fe_q_0,sg13g2_IOPadIn,fe_q[0],in,,I/O,front-end Q magnitude,no,
   11,west,105.0,1952.0,pad_clk_core,sg13g2_IOPadIn,clk_core,in,,I/O,core clock 106 MHz,no,
   12,west,105.0,2104.0,pad_clk_sample,sg13g2_IOPadIn,clk_sample,in,,I/O,sample clock 2.048 MHz from the front end,no,
   13,west,105.0,2256.0,pad_fe_i_0,sg13g2_IOPadIn,fe_i[0],in,,I/O,front-end I magnitude,no,
   14,west,105.0,2408.0,pad_fe_i_1,sg13g2_IOPadIn,fe_i[1],in,,I/O,front-end I sign,no,
   15,west,105.0,2560.0,pad_vdd_1,sg13g2_IOPadVdd,VDD,supply,,core,core supply 1.2 V,yes,0.57
   16,west,105.0,2712.0,pad_iovdd_0,sg13g2_IOPadIOVdd,IOVDD,supply,,I/O,I/O supply 3.3 V,yes,
   17,north,432.0,3045.0,pad_scan_in_2,sg13g2_IOPadIn,scan_in[2],in,,I/O,scan chain 2 input on clk_core,no,
   18,north,584.0,3045.0,pad_scan_out_2,sg13g2_IOPadOut4mA,scan_out[2],out,4,I/O,scan chain 2 output on clk_core,no,
   19,north,736.0,3045.0,pad_vdd_2,sg13g2_IOPadVdd,VDD,supply,,core,core supply 1.2 V,yes,3.37
   20,north,888.0,3045.0,pad_scan_in_3,sg13g2_IOPadIn,scan_in[3],in,,I/O,scan chain 3 input on clk_core,no,
   21,north,1040.0,3045.0,pad_iovss_1,sg13g2_IOPadIOVss,IOVSS,ground,,I/O,I/O ground,yes,
   22,north,1192.0,3045.0,pad_scan_out_3,sg13g2_IOPadOut4mA,scan_out[3],out,4,I/O,scan chain 3 output on clk_core,no,
   23,north,1344.0,3045.0,pad_scan_in_4,sg13g2_IOPadIn,scan_in[4],in,,I/O,scan chain 4 input on clk_core,no,
   24,north,1496.0,3045.0,pad_vss_1,sg13g2_IOPadVss,VSS,ground,,core,core ground,yes,2.84
   25,north,1648.0,3045.0,pad_scan_out_4,sg13g2_IOPadOut4mA,scan_out[4],out,4,I/O,scan chain 4 output on clk_core,no,
   26,north,1800.0,3045.0,pad_scan_in_5,sg13g2_IOPadIn,scan_in[5],in,,I/O,scan chain 5 input on clk_core,no,
   27,north,1952.0,3045.0,pad_scan_out_5,sg13g2_IOPadOut4mA,scan_out[5],out,4,I/O,scan chain 5 output on clk_core,no,
   28,north,2104.0,3045.0,pad_iovdd_1,sg13g2_IOPadIOVdd,IOVDD,supply,,I/O,I/O supply 3.3 V,yes,
   29,north,2256.0,3045.0,pad_scan_in_6,sg13g2_IOPadIn,scan_in[6],in,,I/O,scan chain 6 input on clk_core,no,
   30,north,2408.0,3045.0,pad_vdd_3,sg13g2_IOPadVdd,VDD,supply,,core,core supply 1.2 V,yes,3.47
   31,north,2560.0,3045.0,pad_scan_out_6,sg13g2_IOPadOut4mA,scan_out[6],out,4,I/O,scan chain 6 output on clk_core,no,
   32,north,2712.0,3045.0,pad_scan_in_7,sg13g2_IOPadIn,scan_in[7],in,,I/O,scan chain 7 input on clk_core,no,
   33,east,3045.0,2712.0,pad_scan_out_14,sg13g2_IOPadOut4mA,scan_out[14],out,4,I/O,scan chain 14 output on spi_sclk,no,
   34,east,3045.0,2560.0,pad_scan_in_14,sg13g2_IOPadIn,scan_in[14],in,,I/O,scan chain 14 input on spi_sclk,no,
   35,east,3045.0,2408.0,pad_vss_3,sg13g2_IOPadVss,VSS,ground,,core,core ground,yes,2.16
   36,east,3045.0,2256.0,pad_iovss_2,sg13g2_IOPadIOVss,IOVSS,ground,,I/O,I/O ground,yes,
   37,east,3045.0,2104.0,pad_spi_cs_n,sg13g2_IOPadIn,spi_cs_n,in,,I/O,SPI chip select active low,no,
   38,east,3045.0,1952.0,pad_spi_mosi,sg13g2_IOPadIn,spi_mosi,in,,I/O,SPI data in,no,
   39,east,3045.0,1800.0,pad_spi_sclk,sg13g2_IOPadIn,spi_sclk,in,,I/O,SPI clock up to 25 MHz,no,
   40,east,3045.0,1648.0,pad_spi_miso,sg13g2_IOPadTriOut16mA,spi_miso,tristate,16,I/O,SPI data out,no,
   41,east,3045.0,1496.0,pad_irq,sg13g2_IOPadOut4mA,irq,out,4,I/O,interrupt active high,no,
   42,east,3045.0,1344.0,pad_vdd_4,sg13g2_IOPadVdd,VDD,supply,,core,core supply 1.2 V,yes,1.77
   43,east,3045.0,1192.0,pad_scan_out_1,sg13g2_IOPadOut4mA,scan_out[1],out,4,I/O,scan chain 1 output on clk_core,no,
   44,east,3045.0,1040.0,pad_scan_in_1,sg13g2_IOPadIn,scan_in[1],in,,I/O,scan chain 1 input on clk_core,no,
   45,east,3045.0,888.0,pad_iovdd_2,sg13g2_IOPadIOVdd,IOVDD,supply,,I/O,I/O supply 3.3 V,yes,
   46,east,3045.0,736.0,pad_vss_2,sg13g2_IOPadVss,VSS,ground,,core,core ground,yes,4.47
   47,east,3045.0,584.0,pad_scan_out_0,sg13g2_IOPadOut4mA,scan_out[0],out,4,I/O,scan chain 0 output on clk_core,no,
   48,east,3045.0,432.0,pad_scan_in_0,sg13g2_IOPadIn,scan_in[0],in,,I/O,scan chain 0 input on clk_core,no,
   49,south,2712.0,105.0,pad_scan_out_12,sg13g2_IOPadOut4mA,scan_out[12],out,4,I/O,scan chain 12 output on clk_core,no,
   50,south,2560.0,105.0,pad_scan_in_12,sg13g2_IOPadIn,scan_in[12],in,,I/O,scan chain 12 input on clk_core,no,
   51,south,2408.0,105.0,pad_vss_5,sg13g2_IOPadVss,VSS,ground,,core,core ground,yes,3.71
   52,south,2256.0,105.0,pad_scan_out_11,sg13g2_IOPadOut4mA,scan_out[11],out,4,I/O,scan chain 11 output on clk_core,no,
   53,south,2104.0,105.0,pad_scan_in_11,sg13g2_IOPadIn,scan_in[11],in,,I/O,scan chain 11 input on clk_core,no,
   54,south,1952.0,105.0,pad_iovss_3,sg13g2_IOPadIOVss,IOVSS,ground,,I/O,I/O ground,yes,
   55,south,1800.0,105.0,pad_scan_out_10,sg13g2_IOPadOut4mA,scan_out[10],out,4,I/O,scan chain 10 output on clk_core,no,
   56,south,1648.0,105.0,pad_scan_in_10,sg13g2_IOPadIn,scan_in[10],in,,I/O,scan chain 10 input on clk_core,no,
   57,south,1496.0,105.0,pad_vdd_5,sg13g2_IOPadVdd,VDD,supply,,core,core supply 1.2 V,yes,10.39
   58,south,1344.0,105.0,pad_scan_out_9,sg13g2_IOPadOut4mA,scan_out[9],out,4,I/O,scan chain 9 output on clk_core,no,
   59,south,1192.0,105.0,pad_scan_in_9,sg13g2_IOPadIn,scan_in[9],in,,I/O,scan chain 9 input on clk_core,no,
   60,south,1040.0,105.0,pad_iovdd_3,sg13g2_IOPadIOVdd,IOVDD,supply,,I/O,I/O supply 3.3 V,yes,
   61,south,888.0,105.0,pad_scan_out_8,sg13g2_IOPadOut4mA,scan_out[8],out,4,I/O,scan chain 8 output on clk_core,no,
   62,south,736.0,105.0,pad_vss_4,sg13g2_IOPadVss,VSS,ground,,core,core ground,yes,4.69
   63,south,584.0,105.0,pad_scan_in_8,sg13g2_IOPadIn,scan_in[8],in,,I/O,scan chain 8 input on clk_core,no,
   64,south,432.0,105.0,pad_scan_out_7,sg13g2_IOPadOut4mA,scan_out[7],out,4,I/O,scan chain 7 output on clk_core,no,

Supplies
--------

The core supply VDD is 1.2 V, timed from 1.08 V (slow corner, 125 C) to
1.32 V (fast corner, -40 C). The I/O supply IOVDD is 3.3 V, timed from 3.0 V to
3.6 V with the I/O library's corners. Each side carries three core supply pads
(six VDD and six VSS in all) and one IOVDD and one IOVSS pad. Connect every
supply pad. The core grid's IR drop and current density were judged with all
twelve core pads feeding it.

The core drew 24.27 mW in the combine pass, the peak workload, at the slow
corner (sign-off power, run ``exponent-3``), which is 22.4 mA in each of VDD and
VSS. The grid is sized for 1.25 times that load (design specification, Power
grid). The table gives the current of each core supply pad in the combine
pass. The sign-off IR run reports the current of every grid resistor but not
of each feed point, so these currents are derived: each is the sum over the
grid resistors that leave the pad's feed points on their layer, and a north or
south pad has one feed point on each piece of its split strap. The derived
currents account for 21.38 mA of VDD (95.4%) and 22.08 mA of VSS (98.5%). The
rest reaches the pads through the rails of the pad ring, which the current
files do not tie to one pad.

.. list-table:: Core supply pad currents in the combine pass, derived, runs ``exponent-2`` and ``exponent-3`` (the same figures)
   :header-rows: 1

   * - Pad
     - Side
     - Combine pass (mA)
     - At 1.25 times (mA)
   * - ``pad_vdd_0``
     - west
     - 1.85
     - 2.31
   * - ``pad_vss_0``
     - west
     - 4.24
     - 5.30
   * - ``pad_vdd_1``
     - west
     - 0.57
     - 0.71
   * - ``pad_vdd_2``
     - north
     - 3.37
     - 4.21
   * - ``pad_vss_1``
     - north
     - 2.84
     - 3.55
   * - ``pad_vdd_3``
     - north
     - 3.47
     - 4.34
   * - ``pad_vss_3``
     - east
     - 2.16
     - 2.70
   * - ``pad_vdd_4``
     - east
     - 1.77
     - 2.21
   * - ``pad_vss_2``
     - east
     - 4.47
     - 5.59
   * - ``pad_vss_5``
     - south
     - 3.71
     - 4.64
   * - ``pad_vdd_5``
     - south
     - 10.39
     - 12.99
   * - ``pad_vss_4``
     - south
     - 4.69
     - 5.86

``pad_vdd_5`` carries almost half of VDD. It stands at the south end of the
central column, where the logic draws its current, and has its own strap into
the core ring. The north VDD pads face the SRAM columns, and the west and east
VDD pads have no strap of their own and reach the ring through the pad ring's
rails. The I/O supply current was not analysed, because sign-off leaves the
pads' own current out.

The static drop at the combine pass was 3.12 mV (0.29%) on VDD and 2.29 mV
(0.21%) on VSS, and at 1.25 times the load the worst grid element carried
22.8% of the technology LEF's DC current limit, a Metal1 rail, against 60%
allowed (sign-off IR and ``check-em``, run ``exponent-3``). Over all 17 power
windows the worst drop was 0.401% of VDD at 1.25 times the power (pass B) and
the worst element 25.5% (records exponent-3_ir and exponent-3_em; release
1.0's run closure-7 gave the same worst figures).

Power-up and reset
------------------

The design places no requirement of its own on the order in which VDD and
IOVDD come up. Hold ``rst_n`` low until both supplies are stable and
``clk_core`` and ``clk_sample`` run. ``rst_n`` asserts asynchronously in every
domain. The core and sample domains release it through their own reset
synchronizers, so they leave reset a few clock edges after ``rst_n`` rises.
The SPI domain releases it directly.

Start the first SPI frame (``spi_cs_n`` falling) at least 100 ns after
``rst_n`` rises (interface specification, Timing at the pins). A first read of
ID (address 0x00) returns 0x41435108 on this die, whose ``DOPPLER_OUTPUTS`` is
8.

The host can reset parts of the die without ``rst_n``:

.. list-table::
   :header-rows: 1

   * - Reset
     - How
     - Effect
   * - Chip
     - ``rst_n`` low
     - every register returns to its reset value, SPI frames are ignored, memory contents are kept but CAPTURE_VALID is 0
   * - SPI frame
     - ``spi_cs_n`` high
     - clears the SPI bit counter and shift register only, a write whose 32nd data bit was taken still completes
   * - Capture
     - RESET.CAPTURE_RESET (bit 0 of 0x02) at 1
     - aborts a capture without CAPTURE_DONE, clears CAPTURE_BUSY and CAPTURE_VALID, stops packing within two sample periods
   * - Engine
     - RESET.ENGINE_RESET (bit 1 of 0x02) at 1
     - aborts a search without SEARCH_DONE, clears SEARCH_BUSY, STATUS.SEARCH_DONE (IRQ_STATUS is kept), the peak list and the cycle counts

Each reset bit holds its part in reset while it is 1. A capture or search
started while its part is in reset is refused with ERROR.IN_RESET, and a
command written in the first frame after the bit returns to 0 is accepted.
The full rules are in the interface specification, Resets.

Clocks and front end
--------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - What you must drive
   * - ``clk_core`` (pad 11)
     - 106 MHz (9.433 ns)
     - a free-running clock, also between fixes, because idle power rests on clock gating. ``clk_core`` must run whenever ``rst_n`` is high
   * - ``clk_sample`` (pad 12)
     - 2.048 MHz (488.281 ns)
     - the front end's sample clock
   * - ``fe_i[1:0]``, ``fe_q[1:0]`` (pads 9, 10, 13, 14)
     - one sample per ``clk_sample`` period
     - valid from 220 ns after a rising edge of ``clk_sample`` to 2 ns after the next rising edge
   * - ``spi_sclk`` (pad 39)
     - 25 MHz at most
     - low while idle

The three clocks are asynchronous to each other. Each front-end pair is sign
(bit 1, 1 is negative) and magnitude (bit 0, 1 is 3 and 0 is 1). The
constraints model every input as driven by an ``sg13g2_buf_4`` and every
output as loaded with 5 pF. That load is above the Liberty capacitance limit of
the output pads (0.66 pF for ``sg13g2_IOPadOut4mA``, 2.2 pF for
``sg13g2_IOPadTriOut16mA``) but inside their delay tables. The outputs are
timed into 5 pF, so keep the board load of ``irq``, ``spi_miso`` and
``scan_out`` at or below it.

SPI
---

The die is an SPI slave in mode 0, most significant bit first. A frame is an
address byte (bit 7 is 1 for a read) and then four data bytes for a write, or
a dummy byte and four data bytes on ``spi_miso`` for a read. The timing at the
pins, from the interface specification, Timing at the pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``spi_mosi``, ``spi_cs_n``
     - change on the falling edge of ``spi_sclk``, valid 16 ns after it (16 ns of the 40 ns period)
   * - ``spi_miso``
     - launched on the falling edge of ``spi_sclk``, 8 ns of output delay, driven only while ``spi_cs_n`` is low
   * - ``spi_cs_n`` to ``spi_miso``
     - the driver turns on and off within one SCLK period of ``spi_cs_n``
   * - ``irq``
     - a level, high while an enabled IRQ_STATUS bit is set, settled within one core period

The worst port paths of the ``func`` mode all start at ``spi_cs_n`` or end at
``irq``. Their slack, from the hand-off check on run ``exponent-3`` (physical
netlist with the sign-off SPEF):

.. list-table:: Slack at the pins in ns, ``func`` mode, run ``exponent-3``
   :header-rows: 1

   * - Corner
     - ``spi_cs_n`` to the SPI shift register, recovery
     - ``spi_cs_n`` to the MISO register, removal
     - ``irq``, setup
     - ``spi_cs_n`` to ``spi_miso``, hold
   * - slow
     - 0.447
     - 0.858
     - 1.937
     - 23.139
   * - typical
     - 1.379
     - 0.446
     - 5.065
     - 21.775
   * - fast
     - 1.919
     - 0.219
     - 6.486
     - 21.171

Every port path meets its constraint at every corner; run ``final`` had missed
this removal by 0.010 ns at the fast corner.

Test modes
----------

Scan
~~~~

Scan is full, with 15 chains. Hold ``test_mode`` and ``scan_en`` at 0 in
operation. For shift, set both to 1 and run all three clocks at 25 MHz (40 ns)
from their pads. The tester may change ``scan_in`` anywhere from 2.0 to 3.0 ns
after its clock edge and ``fe_i`` and ``fe_q`` from 1.0 to 2.0 ns after it, an
edge tolerance of 1.0 ns (``shift`` SDC with constraints/acq_chip_scan_window.sdc
and constraints/acq_chip_shift_window.sdc), and needs ``scan_out`` valid 10 ns
before its next edge. The earliest change lies below the slow corner's clock
insertion delay of about 3.1 ns, so hold at each chain head rests on the pad
and wire delay of its path, and the head of one combiner chain carries a hold
buffer (run repairs-2). Releases 1.0 to 1.2 need ``scan_in`` exactly 3.0 ns and
the front-end pins exactly 2.0 ns after the tester's edge. Every reset then
comes from ``rst_n`` directly. Outside test mode the ``scan_out`` pads are
held at 0.

.. list-table:: Chains of run ``repairs-2`` (``scan-shift-sim``)
   :header-rows: 1

   * - Chains
     - Clock
     - Pads
     - Shift depth (cycles)
   * - 0 to 12
     - ``clk_core``
     - ``scan_in[0]`` to ``scan_in[12]``, ``scan_out[0]`` to ``scan_out[12]``, north, south and east
     - 370 each, 373, 376 and 374 for chains 6 to 8, 365 for chain 12
   * - 13
     - ``clk_sample``
     - ``scan_in[13]``, ``scan_out[13]``, west
     - 140
   * - 14
     - ``spi_sclk``
     - ``scan_in[14]``, ``scan_out[14]``, east
     - 96

A full load takes 376 shift cycles, 15.0 us at 25 MHz.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on each of the 13 SRAM macros in turn, at core speed. You
start it over SPI and read its result over SPI:

#. Optionally set bit 2 of IRQ_ENABLE (0x05), so that ``irq`` rises at the end.
#. Write 0x00000004 to COMMAND (0x01), the frame 0x01 0x00 0x00 0x00 0x04.
#. Wait for BIST_DONE (STATUS bit 5) or ``irq``. BIST takes 117,760 core
   cycles of accesses and about 16 more for each macro: ``irq`` rises 117,976
   core cycles (1.11 ms at 106 MHz) after the 32nd data bit of the COMMAND
   frame.
#. Read STATUS (0x03). BIST_PASS (bit 6) is 1 when no macro failed.
#. Read BIST_RESULT (0x09). Bits 12:0 flag a failing macro each, in the order
   BUF0, BUF1, WORK0, WORK1, CODE, BANK0 to BANK7.
#. Write 1 to bit 2 of IRQ_STATUS (0x04) to clear the interrupt.

BIST overwrites the burst buffers and clears CAPTURE_VALID, so capture again
before the next search. It is accepted while either reset bit is 1. It ran
with BIST_PASS and BIST_RESULT clear on all 13 macros in the final-netlist
simulation of run ``final`` (``bist-netlist``).

Hand-off views
--------------

``make handoff`` writes these views into build/handoff from release 1.1's
final database (``HANDOFF_RESULTS``, by default
build/flow/results/ihp-sg13g2/acq_chip/search_exponent_eco) and from the
sign-off run on that database (``HANDOFF_SIGNOFF``, by default
build/signoff/acq_chip_eco). Release 1.0's views come from
build/flow/results/ihp-sg13g2/acq_chip/final_eco and build/signoff/acq_chip. It
stops if the sign-off run's report names another database. It also writes
manifest.csv with the size and SHA-256 of every view. The views are built,
not committed.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner or mode
   * - acq_chip.gds
     - the sign-off GDS with seal ring and fill
     -
   * - acq_chip_physical.v
     - Verilog netlist with the fill, decap, antenna, I/O filler, corner and bond-pad cells
     -
   * - acq_chip.v
     - Verilog netlist without them
     -
   * - acq_chip.lef
     - LEF abstract, pins on the bond pads and obstructions on every layer
     -
   * - acq_chip_pads.csv
     - the pad list of this database
     -
   * - acq_chip_CORNER.lib
     - Liberty timing model of the ``func`` mode
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - acq_chip_CORNER.spef
     - parasitics of the sign-off extraction
     - the same three corners
   * - acq_chip_MODE.sdc
     - the constraints as signed off, with their sourced files in place
     - func, bist, shift

Keep these points in mind when you use them:

* Time the netlist with acq_chip_physical.v. The SPEF holds the pins of the
  813 antenna diodes, which acq_chip.v leaves out. With acq_chip.v OpenSTA
  warns 4,488 times and gives a worst slack of -3.802 ns for setup and
  -0.395 ns for hold at the slow corner instead of -3.879 ns and -0.313 ns.
* The three SPEF files hold one extraction. The slow file scales its
  capacitance unit by 1.12 and the fast file by 0.88.
* Each timing model was written by ``write_timing_model`` in an OpenROAD
  session with only its corner loaded, with propagated clocks and the corner's
  SPEF, from a copy of the ``func`` SDC without ``set_driving_cell``, because
  the tool adds the driving cell's delay to every arc. The models carry the
  setup, hold and clock-to-output arcs of the ports. They cannot carry the
  ``set_max_delay -ignore_clock_latency`` bounds on ``rst_n`` and ``irq``, so
  ``irq`` shows the clock insertion delay in its arc. The supply pins appear
  as plain input pins.
* The fast corner uses the SRAM views at -55 C, the nearest that the kit has
  to -40 C.
* The LEF obstructs every layer from Metal1 to TopMetal2 over the die inside
  the seal ring, with the bond pads as the pins on TopMetal2.

``make handoff-check`` loads each view as its user would and writes its record
to build/handoff/check/handoff_check.txt: the files against the manifest, the
pad list against the database, the RTL's pad order and this document, the GDS
and LEF in KLayout, both netlists in Icarus with the kit's cell models, the
physical netlist with each SPEF in OpenSTA for every corner in ``func`` and
for ``bist`` and ``shift`` at the slow corner, and each timing model on a
board module that repeats the ``func`` SDC. On the views of run ``exponent-3``
(``make handoff`` and ``make handoff-check`` after its sign-off, both with
``HANDOFF_RUN=exponent-3``), it reported:

.. list-table:: Hand-off check of run ``exponent-3``
   :header-rows: 1

   * - View
     - Loaded in
     - Reported
   * - all views
     - sha256sum
     - 14 of 14 match the manifest
   * - pad list
     - OpenROAD
     - 64 pads in the order of the RTL's pad ring, the same rows as runs/pad_list.csv and this document
   * - acq_chip.gds
     - KLayout 0.30.8
     - 337 cells, one top cell ``acq_chip``, 3150 x 3150 um, seal ring (24 EdgeSeal shapes), fill cells on every layer, 64 bond pads
   * - acq_chip.lef
     - KLayout 0.30.8
     - outline 3150 x 3150 um, obstructions on Metal1 to TopMetal2, 64 pins at the pad list's positions
   * - acq_chip.v
     - Icarus Verilog 13.0
     - elaborated, 55,214 cell instances
   * - acq_chip_physical.v
     - Icarus Verilog 13.0
     - elaborated, 135,049 cell instances
   * - netlist, SPEF, ``func`` SDC
     - OpenSTA 3.1.0
     - worst setup slack 0.053, 1.379 and 1.919 ns and worst hold slack 0.187, 0.130 and 0.033 ns at the slow, typical and fast corners, every loaded net annotated
   * - netlist, SPEF, ``bist`` and ``shift`` SDC
     - OpenSTA 3.1.0
     - slow corner, setup 0.053 and 0.440 ns, hold 0.187 and 0.188 ns
   * - timing models
     - OpenSTA 3.1.0
     - 44 signal pins each, worst setup slack -0.602, 1.614 and 2.090 ns and worst hold slack 1.144, 0.632 and 0.343 ns at the slow, typical and fast corners

The flat figures are those of the whole sign-off run. On the board the models
differ from the flat netlist in two places. The ``irq`` arc carries the clock
insertion delay that the flat constraint ignores (-0.602 ns against 1.937 ns
at the slow corner). For ``spi_cs_n`` the model gives 0.343 ns of hold slack at
the fast corner, where the netlist has a removal slack of 0.219 ns at the MISO
register. Use the netlist with SPEF wherever these two paths matter.

Open items
----------

Release 1.3 was built in run ``repairs-2`` (record runs/repairs-2.rst) on
release 1.2's database rebuilt from a clean clone, not in a clean release run.
Its sign-off of level ``acq_chip_repairs`` failed on the ``top_layer`` tool
row alone (29 checks pass, ``equiv``, ``drc`` and ``lvs`` among them), every
project check passes, and its setup slack (+0.053 ns), IR drop (0.289%) and
supply current (25.5% at worst) are release 1.2's. Its hold slack at the slow
corner is now +0.061 ns, set by a scan chain head under the tester window. The
tables of this document were written for earlier releases; the pad list and
the pads are unchanged.

Release 1.2 was rebuilt from a clean checkout of commit 4de0b06 in run
``spare-4`` (record runs/spare-4.rst): releases 1.0 and 1.1, then the spare
cell ECO, with a DEF and netlist byte for byte those of the development run
``spare-3``. Its sign-off of level ``acq_chip_spare`` leaves the same
``top_layer`` tool row open, every project check passes, and the release run
(``signoff run --release``) ended ``SIGNOFF FAIL`` on that row alone. Its
hand-off views (``make handoff``, run ``spare-4``) replace release 1.1's and
passed ``make handoff-check`` with the same 64 pads and pad currents as
release 1.1, and slack at the pins within 0.01 ns of release 1.1's (removal at
the MISO register 0.228 ns at the fast corner, against 0.219 ns). The tables
above were written for release 1.1; their pad list and pad currents are
release 1.2's too (``make handoff-check`` compares them), and the table below
gives each release's figures.

The pad list, the supply currents and the hand-off views above are those of
release 1.1: run ``exponent-3`` on commit 2b53c15, rebuilt from a clean
checkout (release 1.0's flow with its four repair passes and trunk widening,
then the search exponent ECO; record runs/exponent-3.rst). The die is not
signed off. Its sign-off of level ``acq_chip_eco`` leaves one item open,
``top_layer``, a row of the tool, as release 1.0's does: the check counts the
44 signal ports on their TopMetal2 bond pads as signal nets above Metal5. The
project's check-top-layer stands in for it and finds no signal wire or via
above Metal5. Every project check passes. The release run (``signoff run
--release``) ended ``SIGNOFF FAIL`` on that row alone, since the release bars
let no open row stand. A later release with a different result replaces every
figure of this document.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0, run ``closure-7``
     - Release 1.1, run ``exponent-3``
     - Release 1.2, run ``spare-4`` (release run; ``spare-3`` the same)
     - Source
   * - Sign-off verdict
     - SIGNOFF OPEN: routing (a tool row) open; 27 checks pass
     - SIGNOFF OPEN: routing (a tool row) open; 28 checks pass (``frozen`` added)
     - SIGNOFF OPEN: routing (a tool row) open; 28 checks pass (29 in ``spare-3``, where ``lock`` ran in the project folder)
     - sign-off
   * - Setup slack, slow corner, ``func``
     - +0.054 ns (1 endpoint, the FFT's ``work1_din[11]``)
     - +0.053 ns (the same endpoint)
     - +0.053 ns (the same endpoint)
     - sign-off ``slack``
   * - Hold slack, slow and fast corners
     - +0.196 ns, +0.037 ns
     - +0.187 ns, +0.033 ns
     - +0.187 ns, +0.032 ns
     - sign-off ``slack``
   * - Slew and capacitance, slow corner
     - none, at every corner and mode
     - none, at every corner and mode
     - none, at every corner and mode
     - sign-off ``electrical``
   * - Combine-pass power, slow corner
     - 24.26 mW
     - 24.27 mW
     - 24.27 mW
     - sign-off ``power``
   * - IR drop, VDD
     - 0.29% (3.12 mV)
     - 0.29% (3.12 mV)
     - 0.29% (3.12 mV)
     - sign-off ``ir``
   * - Clock insertion delay, skew
     - 3.101 ns, skew 0.450 ns
     - 3.108 ns, skew 0.453 ns
     - 3.106 ns, skew 0.453 ns
     - ``check-clock``
   * - Clock trunk width
     - all 815 segments at twice the minimum width or wider
     - all 813 segments at twice the minimum width or wider
     - all 814 segments at twice the minimum width or wider
     - ``check-trunk``
   * - Utilization
     - 53.60%
     - 53.66%
     - 53.92%
     - ``check-utilization``
   * - Idle standard-cell power
     - 9.1%
     - 9.1%
     - 9.1%
     - ``check-idle-power``
   * - Routing
     - no marker; the 44 bond pads counted on TopMetal2 (a tool row)
     - no marker; the 44 bond pads counted on TopMetal2 (a tool row)
     - no marker; the 44 bond pads counted on TopMetal2 (a tool row)
     - sign-off ``routing``
   * - DRC
     - passes
     - passes
     - passes
     - sign-off ``drc``
