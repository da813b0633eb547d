==============
LTEM interface
==============

The ``ltem`` block has four interfaces. The converter streams of both legs
run on clk_dsp, the AXI4 master on clk_mem, the AHB-Lite slave on hclk and the
test ports on test_clk. Every port is synchronous to the clock named in its
table, and each table gives the port budget of its interface. Arithmetic,
stream rules and timing inside the block are defined in the LTEM
specification, which this document cites by section title.

Converter streams
=================

.. table:: Converter ports, west edge, clk_dsp, input delay 4.5 ns, output delay 5.0 ns

   ====================  ===  =====  ========================================================
   Port                  Dir  Width  Meaning
   ====================  ===  =====  ========================================================
   cnv_up_in_iq          in   32     uplink input sample, I in [31:16], Q in [15:0]
   cnv_up_in_valid       in   1      one uplink sample is offered in this cycle
   cnv_up_out_iq         out  32     uplink output sample, same format
   cnv_up_out_valid      out  1      one uplink output sample in this cycle
   cnv_dn_in_iq          in   32     downlink input sample
   cnv_dn_in_valid       in   1      one downlink sample is offered in this cycle
   cnv_dn_out_iq         out  32     downlink output sample
   cnv_dn_out_valid      out  1      one downlink output sample in this cycle
   ====================  ===  =====  ========================================================

Samples are 16-bit two's complement. An input is accepted in every cycle in
which its valid is high while the stream runs (STATUS.running), and it takes
the next input position of its leg. The converter offers one sample per eight
cycles, and the block needs no alignment of the inputs to its own schedule.
While the stream is not running the inputs are ignored and take no position.

``cnv_*_out_valid`` is high for one cycle in every eight while the stream
runs, at a fixed slot of its leg, and the downlink's pulse comes four cycles
after the uplink's. ``cnv_*_out_iq`` holds the output of that period from the
pulse until the next one. Output period ``n`` of a leg is the ``n``-th pulse
since the stream started, counting from 0. While the stream is not running
both valids are low and both outputs are zero.

The output word of period ``n`` is the interpolated and rotated value of the
specification's sections Range model, Noise source, Interpolator and CORDIC
rotator. It is exactly zero while the leg has no segment, and whenever a window
sample is missing. Its latency is fixed and equal on both legs (specification,
section Latency), so the test set calibrates it once.

AXI4 master
===========

.. table:: AXI4 ports, east edge, clk_mem, 6.0 ns each way

   ==============  ===  =====  ====================================================
   Port            Dir  Width  Meaning
   ==============  ===  =====  ====================================================
   m_axi_awid      out  1      0 uplink ring, 1 downlink ring
   m_axi_awaddr    out  40     byte address of the burst
   m_axi_awlen     out  8      always 7 (eight beats)
   m_axi_awvalid   out  1
   m_axi_awready   in   1
   m_axi_wdata     out  64     position 2j in [31:0], position 2j+1 in [63:32]
   m_axi_wstrb     out  8      0xFF, or 0x00 for the beats of a burst being flushed
   m_axi_wlast     out  1      last of the eight beats
   m_axi_wvalid    out  1
   m_axi_wready    in   1
   m_axi_bid       in   1
   m_axi_bresp     in   2
   m_axi_bvalid    in   1
   m_axi_bready    out  1
   m_axi_arid      out  1      0 uplink ring, 1 downlink ring
   m_axi_araddr    out  40
   m_axi_arlen     out  8      always 7
   m_axi_arvalid   out  1
   m_axi_arready   in   1
   m_axi_rid       in   1
   m_axi_rdata     in   64     same packing as m_axi_wdata
   m_axi_rresp     in   2
   m_axi_rlast     in   1
   m_axi_rvalid    in   1
   m_axi_rready    out  1
   ==============  ===  =====  ====================================================

The AXI4 attributes that are not ports (AxSIZE, AxBURST, AxLOCK, AxCACHE,
AxPROT, AxQOS, AxREGION and the user signals) take the AXI4 default values, as
given in the AMBA AXI and ACE Protocol Specification, section Default signal
values. Every burst is therefore an INCR burst of eight 8-byte beats, normal,
non-cacheable and unprivileged. The interconnect ties these attributes, and
AxPROT to 0b000.

Bursts
------

Each leg writes and reads its own ring. Position ``p`` lives at byte address
``RING_BASE + 4 * (p mod 2^RING_LOG2)``, and a burst carries the 16 positions
from a multiple of 16, so every burst is 64-byte aligned and never crosses a
4 KB boundary. Beat ``b`` of a burst that starts at position ``P`` carries
positions ``P + 2b`` and ``P + 2b + 1``. Each leg writes its positions in
order, and reads them in order.

A leg reads a burst only after the write response of that burst has
returned. The master starts a write burst only when all 16 positions are in
its own buffer, so AW and the eight W beats go out without a gap, and WVALID
never drops within a burst except while it waits for WREADY. Each leg has at
most four bursts outstanding in each direction. BREADY is high whenever clk_mem
is out of reset. RREADY falls for one cycle after every beat it takes, and is
high in every other cycle while clk_mem is out of reset, so the master takes at
most one R beat every two cycles (300 MB/s). R beats of the two IDs may
interleave, as AXI4 permits.

The legs take turns on each channel. The order between the two legs' bursts is
free, and the outputs do not depend on it.

Responses and back-pressure
---------------------------

.. table:: AXI4 responses and back-pressure

   ========================================  ================================================
   Situation                                 Outcome
   ========================================  ================================================
   BRESP is SLVERR or DECERR                 EVENTS.axi_write_error is set. The burst counts
                                             as acknowledged and may be read back, and its
                                             ring words are whatever the memory holds.
   RRESP is SLVERR or DECERR                 EVENTS.axi_read_error is set. The beat's two
                                             positions are stored as zero words that count
                                             as present, so the outputs use zero samples
                                             there.
   AWREADY or WREADY held low                The write staging buffer absorbs the stall up
                                             to its depth (specification, section Throughput
                                             and buffer margins). Beyond that each input is
                                             counted but lost (overflow). After the stall,
                                             inputs are still lost while 256 staged
                                             positions wait to be written, until the master
                                             has written the stale words of the lost
                                             positions at about one burst per leg every 64
                                             clk_mem cycles. A 250 us stall loses about
                                             4,640 samples of a leg, whose outputs are exact
                                             again 337 us after it ends. A 700 us stall
                                             loses about 13,950 and recovers after 818 us.
   ARREADY low or R data late                The read staging buffer covers its lead. Beyond
                                             that outputs are zero (underrun) until the data
                                             arrives.
   ========================================  ================================================

An error response never stops the stream.

AHB-Lite slave
==============

.. table:: AHB-Lite ports, south edge, hclk, input delay 11 ns, output delay 10 ns

   ================  ===  =====  ======================================================
   Port              Dir  Width  Meaning
   ================  ===  =====  ======================================================
   s_ahb_hsel        in   1
   s_ahb_haddr       in   16     byte address
   s_ahb_htrans      in   2      IDLE and BUSY get a zero-wait OKAY
   s_ahb_hwrite      in   1
   s_ahb_hsize       in   3      only 0b010 (word) is legal
   s_ahb_hburst      in   3      not used, bursts are served beat by beat
   s_ahb_hprot       in   4      not used
   s_ahb_hwdata      in   32
   s_ahb_hready      in   1
   s_ahb_hreadyout   out  1
   s_ahb_hresp       out  1      0 OKAY, 1 ERROR
   s_ahb_hrdata      out  32     zero outside read data phases and on ERROR
   irq               out  1      level, OR of (EVENTS and IRQ_ENABLE)
   ================  ===  =====  ======================================================

Register accesses complete without wait states. A coefficient access is
carried to clk_dsp by a four-phase handshake and holds the bus in wait states
until it completes. A SEG_COMMIT write normally completes at once, and sees
wait states only while the acknowledge of the previous commit is still seen
high. An access that is still waiting after 64 hclk cycles ends with ERROR.

ERROR is the two-cycle response of the AMBA 3 AHB-Lite Protocol Specification,
section Slave transfer responses. It is given for:

* an address outside the register map,
* HSIZE other than word, or HADDR[1:0] not zero,
* a write to a segment register (0x040, 0x044, or 0x080 to 0x0E8) while a
  commit is pending,
* a SEG_COMMIT write while a commit is pending or clk_dsp is in reset,
* a coefficient access while clk_dsp is in reset, or one whose handshake times
  out.

A transfer that ends with ERROR changes no register. Writes to ID and STATUS
are ignored with OKAY, and SEG_COMMIT reads as zero.

Clocks, resets and test ports
=============================

.. table:: Clock, reset and test ports

   ==============  ===  =====  ======  =============================================
   Port            Dir  Width  Edge    Meaning
   ==============  ===  =====  ======  =============================================
   clk_dsp         in   1      west    80 MHz converter clock
   clk_mem         in   1      east    75 MHz memory clock
   hclk            in   1      south   40 MHz fabric clock
   test_clk        in   1      south   20 MHz scan clock
   rst_dsp_n       in   1      south   clk_dsp domain reset, asynchronous assertion
   rst_mem_n       in   1      south   clk_mem domain reset, the memory side's ARESETn
   hresetn         in   1      south   hclk domain reset, released synchronously to
                                       hclk
   scan_mode       in   1      south   static, 1 in shift and capture
   scan_en         in   1      south   test_clk, 1 in shift
   scan_trigger    in   1      south   test_clk, one launch and capture per trigger
   scan_in         in   8      south   test_clk, chain inputs
   scan_out        out  8      south   test_clk, chain outputs
   ==============  ===  =====  ======  =============================================

The scan ports are timed at 20 ns each way against test_clk, and in shift and
capture every port that test_clk times is held to that budget. ``rst_dsp_n`` and
``rst_mem_n`` must be held low for at least two hclk periods (50 ns), so that
STATUS records every reset of those domains. ``hresetn`` is taken directly by
the AHB logic and timed as an input with the AHB budget.

After ``rst_dsp_n`` or ``rst_mem_n`` the stream restarts by itself while
``CONTROL.run`` is 1. From the end of the last reset to the first
``cnv_up_out_valid`` pulse it takes 50 to 52 clk_dsp cycles after a lone
``rst_mem_n`` and 47 to 49 after a lone ``rst_dsp_n`` with AXI4 idle. A
``rst_dsp_n`` that finds AXI4 transactions outstanding adds the time that the
memory takes to answer them. The first AWVALID follows the first output pulse
by the 16 samples of the first burst, 151 or 152 clk_dsp cycles at one sample
in eight cycles. The specification's section Restart latency gives the
latency for each order of the two resets, with 50 ns pulses.

Register map
============

All registers are 32-bit words at byte addresses. Bits not listed read as 0
and ignore writes.

.. table:: Registers

   ===============  ==================  ======  ==========  ==============================================
   Address          Name                Access  Reset       Bits
   ===============  ==================  ======  ==========  ==============================================
   0x000            ID                  RO      0x4C54454D  identification
   0x004            CONTROL             RW      0           [0] run
   0x008            STATUS              RO      live        [0] running, [1] segment pending,
                                                            [2] clk_dsp in reset, [3] clk_mem in reset
   0x00C            EVENTS              RW1C    0           [7:0] events, below
   0x010            IRQ_ENABLE          RW      0           [7:0] same bits as EVENTS
   0x014            RING_LOG2           RW      8           [5:0] N, ring length 2^N positions per leg
   0x018            UP_RING_BASE_LO     RW      0           [31:6] byte address bits [31:6]
   0x01C            UP_RING_BASE_HI     RW      0           [7:0] byte address bits [39:32]
   0x020            DN_RING_BASE_LO     RW      0           as UP_RING_BASE_LO
   0x024            DN_RING_BASE_HI     RW      0           as UP_RING_BASE_HI
   0x040            SEG_START_LO        RW      0           N0[31:0]
   0x044            SEG_START_HI        RW      0           [7:0] N0[39:32]
   0x048            SEG_COMMIT          WO      none        any write commits the shadow set
   0x050            NOISE_SHAPE         RW      0           [3:0] shape A, both legs
   0x054            UP_NOISE_GAIN       RW      0           [15:0] gain G
   0x058            DN_NOISE_GAIN       RW      0           [15:0] gain G
   0x05C            UP_NOISE_SEED       RW      0           [31:0] seed, 0 acts as 1
   0x060            DN_NOISE_SEED       RW      0           [31:0] seed, 0 acts as 1
   0x080 to 0x0A8   uplink segment      RW      0           shadow set, below
   0x0C0 to 0x0E8   downlink segment    RW      0           shadow set, below
   0x4000 and up    COEF                RW      unknown     coefficient words below
                                                                ``0x4000 + 0x800 * TAPS/4`` (0x5000 at
                                                                8 taps), below
   ===============  ==================  ======  ==========  ==============================================

.. table:: Segment shadow registers, offsets from 0x080 (uplink) and 0x0C0 (downlink)

   ======  =========  ==========================================
   Offset  Name       Bits
   ======  =========  ==========================================
   0x00    BASE_LO    B[31:0]
   0x04    BASE_HI    [3:0] B[35:32]
   0x08    D0_LO      D0[31:0]
   0x0C    D0_HI      D0[63:32]
   0x10    D1_LO      D1[31:0]
   0x14    D1_HI      D1[63:32]
   0x18    D2_LO      D2[31:0]
   0x1C    D2_HI      D2[63:32]
   0x20    D3_LO      D3[31:0]
   0x24    D3_HI      D3[63:32]
   0x28    SCALE      S[31:0]
   ======  =========  ==========================================

.. table:: EVENTS and IRQ_ENABLE bits

   ===  ==================  =========================================================
   Bit  Event               Set when
   ===  ==================  =========================================================
   0    up overflow         an uplink input finds the write staging buffer full
   1    dn overflow         a downlink input finds the write staging buffer full
   2    up underrun         an uplink output misses a window sample after a full one
   3    dn underrun         a downlink output misses a window sample after a full one
   4    axi write error     a write response is not OKAY
   5    axi read error      a read beat's response is not OKAY
   6    segment loaded      both legs have loaded a committed set
   7    segment late        a committed set loaded later than its N0
   ===  ==================  =========================================================

The coefficient word of macro ``m`` and word address ``a`` (``m < TAPS/4``,
so ``m < 2`` at 8 taps, and ``a < 512``) is at ``0x4000 + 0x800 * m + 4 * a``,
in the layout of the specification's section Coefficient memory. Addresses
from ``0x4000 + 0x800 * TAPS/4`` (0x5000 at 8 taps) to 0x7FFC are unmapped.
The SRAM contents are unknown after power-up and are kept through every reset.

STATUS.running is the synchronized ``running`` of clk_dsp. STATUS[2] and
STATUS[3] are the synchronized reset states of clk_dsp and clk_mem. An event
bit is set by a toggle from its own domain, and stays set until software
writes 1 to it. RING_LOG2 takes values 8 to 36, and other values are reserved.

RING_LOG2, the ring bases and the noise registers are static. Software
changes them only while STATUS.running reads 0. A write to them while the
stream runs is stored, but the stream then uses it from an unspecified cycle,
so outputs are unspecified until the next start. The AXI4 master takes
RING_LOG2 and the ring bases only while no stream is active on the clk_mem
side, so every address of a stream, drained bursts included, lies in the
rings that the stream started with. An hresetn during a stream therefore
moves no burst, even though it clears these registers at once. The noise registers must also
be stable for eight clk_dsp cycles before the stream starts, because the noise
source computes the value of period 0 from them in the eight cycles before the
start. Writing them at least 100 ns before CONTROL.run is set meets this.

Where requests meet
===================

The tables below give the outcome wherever two requests can meet on one
address or resource, or say that the order is free.

Coefficient memory
------------------

.. table:: Coefficient accesses against the interpolators' reads

   ================================================  ================================================
   Case                                              Outcome
   ================================================  ================================================
   AHB write of a word while the legs read the       The write takes a free slot of its macro and
   table                                             never meets a read. Each output period uses for
                                                     each word either the old or the new value, and
                                                     switches once. Periods whose reads precede the
                                                     write's address phase use the old word, periods
                                                     whose reads follow its OKAY use the new one,
                                                     and the switch lies between. The reads of a
                                                     period take place 19 to 25 clk_dsp cycles
                                                     before its valid pulse.
   Several words of one phase rewritten while the    Outputs with that phase from the first written
   legs run                                          word to the last may mix old and new words. No
                                                     other mix occurs.
   AHB read-back of a word                           Returns the stored word, including every write
                                                     that completed before it. Reads and writes of
                                                     the AHB are served in bus order.
   Access while the stream is not running            Every slot is free and the access completes in
                                                     a few cycles.
   ================================================  ================================================

Segment sets
------------

.. table:: Segment commits and switches

   ================================================  ================================================
   Case                                              Outcome
   ================================================  ================================================
   SEG_COMMIT written after uplink pulse ``n``,      Both legs load at N0. The uplink's period N0
   with ``N0 >= n + 12``                             and the downlink's period N0 are the first to use
                                                     the new set. Segment loaded is set.
   SEG_COMMIT with an earlier N0                     Both legs load at ``N_load = max(N0, n_now + 2)``,
                                                     which lies between ``n + 2`` and ``n + 12``, and
                                                     the set is stepped from there
                                                     (``j = n - N_load``). Segment loaded is set, and
                                                     segment late when ``N_load > N0``.
   Write to a segment register or SEG_START while    ERROR, nothing changes. Reads are served.
   pending
   Second SEG_COMMIT while pending                   ERROR, the pending set is unchanged.
   SEG_COMMIT while the stream is not running        Pending until the stream runs, then evaluated
                                                     in one of its first three periods.
   Stream stops while a set is pending               The set stays pending and loads after the next
                                                     start as above, unless the stream still runs in
                                                     the cycle after the downlink's period ``N_load``
                                                     begins. The set has then loaded (segment loaded
                                                     set, pending clear). A stop between the two
                                                     legs' loads therefore leaves it pending. Which of
                                                     the two follows a stop near that cycle is free.
   ================================================  ================================================

Resets and the AHB
------------------

.. table:: AHB accesses during and right after each reset

   ================================================  ================================================
   Case                                              Outcome
   ================================================  ================================================
   Any access during hresetn                         Not taken. HREADYOUT is high and HRESP OKAY.
   Access in the first cycle after hresetn           Accepted and served as usual, write or read.
   Coefficient access or SEG_COMMIT in the first     Wait states until the clk_dsp acknowledges are
   cycles after hresetn                              seen low (three hclk cycles), then as usual.
   Register access during rst_dsp_n or rst_mem_n     Served as usual.
   Coefficient access or SEG_COMMIT while            ERROR.
   STATUS[2] is 1
   rst_dsp_n asserts while a coefficient access is   ERROR, or OKAY when clk_dsp had already
   waiting                                           completed the access. The write then took
                                                     effect, and a read returns the stored word.
                                                     After ERROR the word is either written with the
                                                     transfer's data or left unchanged.
   hresetn asserts while a coefficient access is     The transfer is abandoned. The word is either
   waiting                                           written with the transfer's data or left
                                                     unchanged.
   clk_dsp stopped without reset                     The stream pauses and goes on exactly when the
                                                     clock returns, since positions and periods
                                                     count clk_dsp cycles. Coefficient accesses time
                                                     out with ERROR, and the word is either written
                                                     or unchanged. A SEG_COMMIT stays pending.
   CONTROL.run written 0, rst_mem_n or hresetn       No new AXI4 request (AW or AR) while clk_dsp is
   while clk_dsp is stopped                          stopped. When the clock returns with
                                                     CONTROL.run at 1, the stream restarts from
                                                     position 0.
   rst_dsp_n asserts while a commit is pending       The commit is cancelled. Pending clears, and
                                                     neither segment loaded nor segment late is set.
   hresetn asserts while a commit is pending         The commit is cancelled and the set is not
                                                     loaded.
   Access in the first cycle after rst_dsp_n ends    Register accesses as usual. Coefficient
                                                     accesses and SEG_COMMIT get ERROR until STATUS[2]
                                                     reads 0, about three hclk cycles after the
                                                     clk_dsp reset synchronizer releases.
   ================================================  ================================================

No false write and no false completion can come from a one-sided reset or a
timeout. After hresetn the hclk side starts a new request only once it has
seen the acknowledge low, and after rst_dsp_n the clk_dsp side takes a
request only once it has seen it low. An access that ends with ERROR has
either taken effect in full or not at all, and it never writes another
address or other data.

Each domain's reset alone
-------------------------

.. table:: A reset of one domain alone, or a software stop, in mid-traffic

   ===========  =============================  ===========================  ===============================
   Cause        Converter ports                AXI4                         Afterwards
   ===========  =============================  ===========================  ===============================
   rst_dsp_n    Valids and outputs go to zero  The master drains, issues    The stream restarts once
                at once, inputs are ignored.   no new AW or AR, completes   clk_dsp is out of reset and
                                               every presented write burst  CONTROL.run is 1. Positions
                                               with WSTRB 0x00, and takes   and periods restart at 0, and
                                               every outstanding B and R,   the legs have no segment. The
                                               discarding the R data.       coefficient table is kept.
   rst_mem_n    Valids stop within eight       All valid outputs go low at  As for rst_dsp_n, once
                cycles of the reset. Words     once. Transactions in        clk_mem is out of reset.
                given before the stop are      flight are void on both
                normal.                        sides.
   hresetn      As for rst_mem_n. The data of  The master drains as for     Registers hold their reset
                the last output before the     rst_dsp_n.                   values, so CONTROL.run is 0 and
                stop is unspecified.                                        the stream stays stopped.
   CONTROL.run  Valids stop within eight       The master drains as for     The stream stays stopped until
   written 0    clk_dsp cycles of the end of   rst_dsp_n.                   CONTROL.run is written 1, and
                the write's data phase. Words                               then starts from position 0.
                given before the stop are
                normal.
   ===========  =============================  ===========================  ===============================

No port accepts a transfer while the logic behind it is in reset. The
converter inputs are ignored while the stream is not running, the AXI4 valids
are low while clk_mem is in reset, and the AHB slave answers with ERROR for an
access that needs clk_dsp while clk_dsp is in reset.

Neither rst_dsp_n nor hresetn sets an event bit. A reset of clk_mem alone may
set the overflow and underrun bits of either leg, because the clk_dsp side can
see the clk_mem pointers return to zero a cycle before it sees the stream stop.
Events raised in the last cycles before a reset of their own domain may be
lost.

Stream handshake after a one-sided reset
----------------------------------------

After a reset of clk_dsp or clk_mem alone, each side waits until it sees the
other's handshake level at 0 before it raises its own. The clk_mem side takes
``dsp_up`` as a request only once it has seen it low since its own reset or its
last stop on CONTROL.run, so a stopped clk_dsp, which has seen neither, never
gets a stream started on the clk_mem side alone. The clk_mem side raises
``mem_ready`` only after every AXI4 transaction of the old stream has finished
and its pointers are cleared, so a restarted stream never sees a response of
the old one. The clk_dsp side holds ``dsp_up`` low for a minimum time after
every fall and retries when ``mem_ready`` does not follow (specification,
section Stream start and stop), so the stream restarts whichever side was
reset and for however long. The order in which the two resets end is free.

Streams and staging
-------------------

.. table:: Staging overflow and underrun

   ================================================  ================================================
   Case                                              Outcome
   ================================================  ================================================
   Input finds the write staging buffer full         The sample takes its position but is not
                                                     stored, and the leg's overflow event is set. Its
                                                     ring position receives a stale word. Every later
                                                     sample keeps its position, so the replay delay
                                                     is unchanged. Outputs whose window holds a lost
                                                     position are unspecified, all others are
                                                     exact.
   Window sample not in the read staging buffer      The output is zero. The underrun event is set
                                                     if the leg has given a full output since the
                                                     start. The clk_mem side skips ahead to the
                                                     positions still needed, and the outputs are
                                                     exact again once the window is full.
   Forward jump of the window position at a segment  As an underrun, for about a quarter of the jump
   switch                                            in periods plus the fetch latency
                                                     (specification, section Window and output).
   Backward jump by J positions                      Outputs are zero for about J periods, until the
                                                     window has passed the positions no longer
                                                     buffered.
   EVENTS bit set and cleared in the same cycle      The bit stays set.
   ================================================  ================================================
