.. ============================================================================
.. interface.rst
.. Ports, bus protocol and register map
.. ============================================================================

================================
Amakihi-BERT Ports and Registers
================================

1 Interfaces
============

``amakihi_top`` is the bit-error-rate analyzer for one PAM4 lane. It takes one
beat of 32 six-bit samples per core cycle from the lane receiver on the west
edge and returns the Gray-decoded decisions, error flags and lock on the east
edge, a fixed ``N`` core cycles later. A host controls it and reads its
statistics over AXI4-Lite on the north edge, where the interval strobe and time
count of the instrument timebase also enter. Inside, four copies of the channel
partition ``mlse_chan`` decide the symbols. The partition ports are described
in section 4 for the integration of the partition into the top. References to
the specification are to *Amakihi-BERT PAM4 MLSE Bit-Error Analyzer*.

The interfaces of ``amakihi_top`` are listed in the table below.

===================  =====  ====  =========  ==========================================
Interface            Edge   Pins  Clock      Ports
===================  =====  ====  =========  ==========================================
Samples              west   193   core_clk   ``smp_valid``, ``smp_data``
Decisions            east   98    core_clk   ``dec_valid``, ``dec_data``, ``dec_err``, ``dec_lock``
Host                 north  121   cfg_clk    ``s_axi_*``, ``irq``
Timebase             north  50    tb_clk     ``tb_clk``, ``tb_strobe``, ``tb_time``
Clocks and resets    north  5     none       ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``tb_rst_n``
Scan                 south  81    scan_clk   ``scan_en``, ``scan_in``, ``scan_out``
===================  =====  ====  =========  ==========================================

``PARAMS`` (section 6) reports the engine count ``E = 8`` and the latency
``N = 328``. Cycle numbers in this document count rising edges of the clock
named. A register changes at edge ``t`` when it holds its new value in the
cycle that begins with that edge.

2 Port Timing
=============

Every data port is registered next to its pin, on the clock of its interface.
The external delays that the constraints give the ports in functional mode are
listed in the table below. Minimum delays are 0 throughout.

===================  =========  ===============  ================
Interface            Clock      Input delay      Output delay
===================  =========  ===============  ================
Samples              core_clk   400 ps           none
Decisions            core_clk   none             450 ps
Host and ``irq``     cfg_clk    1100 ps          1100 ps
Timebase             tb_clk     3200 ps          none
Scan bits 0 to 37    core_clk   300 ps           300 ps
Scan bit 38          cfg_clk    600 ps           600 ps
Scan bit 39          tb_clk     1920 ps          1920 ps
Partition (all)      core_clk   600 ps           600 ps
===================  =========  ===============  ================

The three reset pins are asynchronous. Each is taken in by a two-flip-flop
synchronizer and has a bound of 2000 ps to its first flip-flop with no hold
check. In scan shift every data port has 3000 ps of input and output delay
against the 100 MHz scan clock.

3 Top-Level Ports
=================

3.1 Clocks and resets
---------------------

The clock and reset ports are listed in the table below. Clocking and reset
are described in sections 8.1 and 8.5 of the specification.

==============  ===  =====  ==============================================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================================
``core_clk``    in   1      1.0 GHz datapath and SRAM clock, north edge at the middle
``cfg_clk``     in   1      500 MHz host clock, rising with every second ``core_clk`` edge
``tb_clk``      in   1      156.25 MHz timebase clock, asynchronous to both
``core_rst_n``  in   1      active low, resets the six core regions and their cfg-side state
``cfg_rst_n``   in   1      active low, resets every ``cfg_clk`` register and the core
``tb_rst_n``    in   1      active low, resets the ``tb_clk`` side of the timebase
==============  ===  =====  ==============================================================

In scan shift the tester drives one 100 MHz clock into all three clock pins.

3.2 Samples
-----------

The sample ports are listed in the table below. Beats are never stalled, so
the receiver must keep to the input contract of the specification, section
2.6.

==============  ===  =====  ==============================================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================================
``smp_valid``   in   1      a beat is present, registered at every ``core_clk`` edge
``smp_data``    in   192    sample of symbol ``s`` in bits ``[6s+5:6s]``, unsigned 0 to 63
==============  ===  =====  ==============================================================

A beat is accepted in the cycle it is held in the pin register (``a_b``) when
the measurement is running (section 8.3 of the specification). Beats are
refused during any core reset, during the start preamble and from the third
core cycle after a STOP handshake. A refused beat leaves no trace.

3.3 Decisions
-------------

The decision ports are listed in the table below. All four are registers and
are 0 in core reset and after every START until the first output beat.

==============  ===  =====  ==============================================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================================
``dec_valid``   out  1      output beat, in cycle ``a_b + N`` for every accepted beat ``b``
``dec_data``    out  64     Gray bits, ``[2s+1]`` first and ``[2s]`` second bit of symbol ``s``
``dec_err``     out  32     symbol ``s`` has a bit error (checked in lock only)
``dec_lock``    out  1      the beat was checked in lock
==============  ===  =====  ==============================================================

``dec_valid`` repeats the pattern of accepted beats exactly and is 0 in every
other cycle. Between beats ``dec_data``, ``dec_err`` and ``dec_lock`` hold
their last values. An output beat whose decisions did not reach the reorder in
time has ``dec_valid = 1`` with ``dec_data``, ``dec_err`` and ``dec_lock`` all
0, and is counted in ``MISSING_WORDS``.

3.4 Host
--------

The host ports are listed in the table below. Every output is a register, reset
to 0 by ``cfg_rst_n``. The protocol is given in section 5.

==================  ===  =====  ==============================================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================================
``s_axi_awaddr``    in   16     write byte address, bits 1 and 0 ignored
``s_axi_awprot``    in   3      ignored
``s_axi_awvalid``   in   1      write address valid
``s_axi_awready``   out  1      write address ready, high for one cycle together with ``wready``
``s_axi_wdata``     in   32     write data
``s_axi_wstrb``     in   4      byte strobes, used as given for each register in section 6
``s_axi_wvalid``    in   1      write data valid
``s_axi_wready``    out  1      write data ready
``s_axi_bresp``     out  2      ``00`` OKAY or ``10`` SLVERR
``s_axi_bvalid``    out  1      write response valid, held until ``bready``
``s_axi_bready``    in   1      write response ready
``s_axi_araddr``    in   16     read byte address, bits 1 and 0 ignored
``s_axi_arprot``    in   3      ignored
``s_axi_arvalid``   in   1      read address valid
``s_axi_arready``   out  1      read address ready, high for one cycle
``s_axi_rdata``     out  32     read data, 0 with SLVERR, held after the handshake
``s_axi_rresp``     out  2      ``00`` OKAY or ``10`` SLVERR
``s_axi_rvalid``    out  1      read response valid, held until ``rready``
``s_axi_rready``    in   1      read response ready
``irq``             out  1      level, 1 while any bit of ``EVENTS & IRQ_ENABLE`` is set
==================  ===  =====  ==============================================================

``irq`` is registered from ``EVENTS``, so it follows a change of ``EVENTS`` or
``IRQ_ENABLE`` one ``cfg_clk`` cycle later.

3.5 Timebase
------------

The timebase ports are listed in the table below. Both are registered at every
``tb_clk`` edge, and neither is reset.

==============  ===  =====  ==============================================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================================
``tb_strobe``   in   1      interval strobe, each rising edge ends an interval
``tb_time``     in   48     time count of the instrument timebase
==============  ===  =====  ==============================================================

A strobe must be high for at least one ``tb_clk`` cycle and low for at least
one between strobes, and rising edges must be at least 16 ``tb_clk`` cycles
apart. The time captured with a strobe is ``tb_time`` as sampled at the same
edge as the first high sample of ``tb_strobe``. After a timebase reset, strobes
are captured again by the later of 11 ``tb_clk`` cycles after the internal
reset rises and 5 after it falls (specification, section 8.5). A strobe that is
high at that point is not an edge.

3.6 Scan
--------

The scan ports are listed in the table below.

==============  ===  =====  ==============================================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================================
``scan_en``     in   1      shift enable, opens the six regional and every partition's 49 local gates
``scan_in``     in   40     chain inputs, ``[8p+7:8p]`` to partition ``p``, 39 to 32 unused in the RTL
``scan_out``    out  40     chain outputs
==============  ===  =====  ==============================================================

``scan_en`` must be 0 in functional mode. It changes only while the three
clock pins are held low, and after shift all three resets are applied before
functional use, as described in section 8.1 of the specification. The RTL
drives ``scan_out`` to 0, and the chains are stitched during implementation.

4 Partition Ports
=================

The ports of ``mlse_chan`` are listed in the table below. Every input and
output is registered next to its pin, on the partition's own gated clock. The
partition has no reset port. ``sw_clear`` is its reset and its measurement
clear at once.

==================  ===  =====  ==============================================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================================
``core_clk``        in   1      the partition's gated clock (region CHp)
``sw_clear``        in   1      clears all control state, the target file excepted
``sw_data``         in   192    beat, SRAM ``q`` takes bits ``[48q+47:48q]``
``sw_we``           in   4      write enable of SRAM ``q``, ignored while ``sw_clear`` is 1
``sw_addr``         in   7      word address ``6 x slot + row``
``sw_start``        in   1      block start command, ignored while ``sw_clear`` is 1
``sw_slot``         in   5      ``2e + buffer`` of the block
``sw_block``        in   7      block tag ``(k div 4) mod 128``
``sw_head_fill``    in   1      the 16 head symbols are filled
``sw_real``         in   3      real units of the block, 0 to 6
``tgt_valid``       in   1      target update, taken also while ``sw_clear`` is 1
``tgt_index``       in   4      target index ``4p + c``
``tgt_value``       in   6      target value
``dr_valid``        out  1      a decision half is on ``dr_*``
``dr_upper``        out  1      0 for beat symbols 0 to 15, 1 for 16 to 31
``dr_word``         out  3      word index ``w``, 0 to 4
``dr_block``        out  7      block tag
``dr_data``         out  32     16 level codes, ``[2j+1:2j]`` for beat symbol ``16 x dr_upper + j``
``dr_sample``       out  6      sample of beat symbol 31 in an upper half that is not filled, else 0
``dr_fill``         out  1      the word lies at or beyond the block's real units
``dr_overrun``      out  1      one-cycle pulse, a start found its engine busy
``scan_en``         in   1      shift enable, 1 opens all 49 local gates, 0 in functional mode
``scan_in``         in   8      chain inputs, unused in the RTL
``scan_out``        out  8      chain outputs, 0 in the RTL
==================  ===  =====  ==============================================================

A port value presented in cycle ``t`` is taken by the partition's pin register
at the end of that cycle. The timing at the partition pins is listed in the
table below for an engine that is free (its previous block started at least
192 cycles earlier).

==========================================  ==================================================
Input in cycle ``t``                        Result
==========================================  ==================================================
``sw_clear``                                ``dr_*`` at 0 from cycle ``t+2``
``sw_we``, ``sw_addr``, ``sw_data``         word in the SRAM from cycle ``t+2``
``tgt_valid``                               target file holds the value from cycle ``t+2``
``sw_start``, engine free                   engine starts in cycle ``t+2``
``sw_start``, late start (see below)        ``dr_overrun`` pulse in cycle ``t+2``
``sw_start``                                half ``u`` of word ``w`` on ``dr_*`` in cycle ``t + 76 + 32w + 16u + d``
==========================================  ==================================================

The engine copies the target file in the cycle it starts, so a block uses every
target update presented up to the cycle of its ``sw_start``. ``d`` is the wait
for the engine's return slot, 0 to ``E - 1`` cycles. At ``E = 8`` it is the
same for all ten halves of a block. A start that finds its engine busy waits
as the engine's single pending start and adds that wait to every time above. It
raises ``dr_overrun`` when the engine will be free only more than 64 cycles
later, or when a start is already pending, which it then replaces. The first
write and the first start presented in the cycle after ``sw_clear`` falls are
taken. The return slot counter restarts with the clear, so ``d`` of a block
depends on its start cycle counted from the clear.

``dr_valid`` is 1 for one cycle per half, and the other ``dr_*`` outputs hold
their values between halves. Every started block returns all ten halves,
filled ones with ``dr_fill = 1``.

5 Host Bus Protocol
===================

5.1 Transfers
-------------

The host interface is an AXI4-Lite slave with 32-bit data that serves one
transaction at a time. No new address is taken until the response of the last
transaction has completed its handshake. A write is taken only when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1 in the same cycle. When a
complete write and a read are offered together, the write is served first. A
read offered while only one of the write channels is valid is served first.

Ready signals are registers. ``s_axi_awready`` and ``s_axi_wready`` rise
together, and ``s_axi_arready`` alone, in the ``cfg_clk`` cycle after the valid
is first seen. Each stays high for exactly one cycle, so the address handshake
completes at the second ``cfg_clk`` edge after the valid appears. The master
must hold the valid until then, as the protocol requires.

The response times are listed in the table below in ``cfg_clk`` cycles after
the address handshake edge ``H``.

===============================  =====================  ==========================================
Transaction                      Response valid at      Notes
===============================  =====================  ==========================================
register write                   ``H+2``                the register changes at ``H+1``
register read                    ``H+2``                value as sampled at edge ``H+1``
``HIST`` low read                ``H+4`` to ``H+6``     see the exceptions below
SLVERR of a ``HIST`` read        ``H+2`` or later       when STAT stops before it answers, ``H+2`` if
                                                        ``STAT_CLOCKED`` is 0 as the read arrives, else
                                                        at the second ``cfg_clk`` edge after the edge at
                                                        which ``STAT_CLOCKED`` falls
===============================  =====================  ==========================================

A ``HIST`` read waits longer in two cases. After a core reset the statistics
region first writes both banks in 256 core cycles, and reads in that time are
answered after it. A read that follows an abandoned one (section 5.2) waits
until the statistics region has answered the old request. The response is held
until ``s_axi_bready`` or ``s_axi_rready``. The next address handshake can
complete at the earliest at the second ``cfg_clk`` edge after the response
handshake, so a sequence of register accesses with ready responses takes five
``cfg_clk`` cycles per transaction.

5.2 Responses
-------------

The slave never returns DECERR or EXOKAY. SLVERR is returned in exactly the
cases listed in the table below. ``STAT_CLOCKED`` is bit 7 of ``STATUS``. It is
0 while the statistics region is stopped or the internal core reset is high.

===============================  ==================================================================
Access                           SLVERR when
===============================  ==================================================================
``HIST`` low read                ``STAT_CLOCKED`` is 0 when the read arrives, or falls before the answer
``TARGET`` write                 ``STAT_CLOCKED`` is 0 when the write arrives (any ``WSTRB``)
===============================  ==================================================================

An SLVERR read returns data 0 and leaves the high-half latch unchanged. An
SLVERR write changes nothing. Every other access is OKAY, including writes to
read-only or unmapped addresses, which are ignored, and reads of unmapped
addresses, which return 0. A ``HIST`` read that was abandoned after it reached
the statistics region is answered there once the region runs again. The next
``HIST`` read waits for that answer before it is issued, so answers never mix.
A core reset removes the abandoned request.

5.3 Reset
---------

While the internal ``cfg_clk`` reset is high, the three ready outputs, both
response valids, both response codes and ``s_axi_rdata`` are 0, and no
handshake completes. A transaction in progress when the reset rises is dropped
without a response, so the master must abandon it too. The internal reset
follows ``cfg_rst_n`` by 2 or 3 ``cfg_clk`` cycles on both edges, and the first
address handshake can complete at the second ``cfg_clk`` edge after it falls.

A core reset alone does not stop the bus. The outcome of each access during a
core reset is given in section 7.

6 Register Map
==============

6.1 Map
-------

Addresses are byte addresses of 32-bit words. The registers are listed in the
table below. The column "Cleared by" gives the resets that return a register to
its reset value (a cfg reset also resets the core, so it clears "core" entries too).
Read-only counters whose region is stopped read their held value.

=================  =========================  ======  ==============  ========================================
Address            Name                       Access  Reset value     Cleared by
=================  =========================  ======  ==============  ========================================
``0x0000``         ``ID``                     RO      ``0x414D4B42``  constant
``0x0004``         ``PARAMS``                 RO      ``0x01480008``  constant, ``[7:0]`` E and ``[24:16]`` N
``0x0008``         ``CTRL``                   WO      ``0x00000000``  reads 0
``0x000C``         ``CONFIG``                 RW      ``0x00000020``  cfg
``0x0010``         ``STATUS``                 RO      ``0x00000000``  see section 6.3
``0x0014``         ``EVENTS``                 RW1C    ``0x00000000``  cfg
``0x0018``         ``IRQ_ENABLE``             RW      ``0x00000000``  cfg
``0x0020``         ``INTERVAL``               RO      ``0x00000000``  cfg
``0x0024``         ``INTERVAL_TIME`` low      RO      ``0x00000000``  cfg
``0x0028``         ``INTERVAL_TIME`` high     RO      ``0x00000000``  cfg (latch)
``0x0030``         ``BANK0_INTERVAL``         RO      ``0x00000000``  core
``0x0034``         ``BANK0_TIME`` low         RO      ``0x00000000``  core
``0x0038``         ``BANK0_TIME`` high        RO      ``0x00000000``  cfg (latch)
``0x0040``         ``BANK1_INTERVAL``         RO      ``0x00000000``  core
``0x0044``         ``BANK1_TIME`` low         RO      ``0x00000000``  core
``0x0048``         ``BANK1_TIME`` high        RO      ``0x00000000``  cfg (latch)
``0x0050``         ``BANK0_SYMBOLS``          RO      ``0x00000000``  core
``0x0058``         ``BANK0_SYMBOL_ERRORS``    RO      ``0x00000000``  core
``0x0060``         ``BANK0_BIT_ERRORS``       RO      ``0x00000000``  core
``0x0068``         ``BANK0_DROPPED``          RO      ``0x00000000``  core
``0x0070``         ``BANK1_SYMBOLS``          RO      ``0x00000000``  core
``0x0078``         ``BANK1_SYMBOL_ERRORS``    RO      ``0x00000000``  core
``0x0080``         ``BANK1_BIT_ERRORS``       RO      ``0x00000000``  core
``0x0088``         ``BANK1_DROPPED``          RO      ``0x00000000``  core
``0x0090``         ``BEATS``                  RO      ``0x00000000``  core, START
``0x0094``         ``MISSING_BEATS``          RO      ``0x00000000``  core, START
``0x0098``         ``LINK_LOSSES``            RO      ``0x00000000``  core, START
``0x009C``         ``MISSING_WORDS``          RO      ``0x00000000``  core, START
``0x00A0``         ``OVERRUNS``               RO      ``0x00000000``  core, START
``0x00C0 + 4i``    ``TARGET[i]``              RW      section 6.7     core
``0x1000``         ``HIST`` window            RO      ``0x00000000``  core, see section 6.8
=================  =========================  ======  ==============  ========================================

Each bank counter is 48 bits wide. Its low word is at the address given and its
high word at the next address (``0x0054``, ``0x005C`` and so on). All other
addresses from ``0x0000`` to ``0x0FFF`` and every address from ``0x2000`` up are
unmapped.

The registers carry the values listed in the table below.

=======================  ==============================================================
Register                 Content
=======================  ==============================================================
``INTERVAL``             interval number, +1 at every START and every strobe taken while running
``INTERVAL_TIME``        48-bit start time of the current interval
``BANKn_INTERVAL``       interval number held by bank ``n``
``BANKn_TIME``           48-bit start time of that interval
``BANKn_SYMBOLS``        symbols checked in the bank, a multiple of 32
``BANKn_SYMBOL_ERRORS``  symbols with at least one bit error
``BANKn_BIT_ERRORS``     bit errors
``BANKn_DROPPED``        histogram events not stored (specification, section 6.3)
``BEATS``                beats accepted since the start
``MISSING_BEATS``        payload rows filled after a link loss since the start
``LINK_LOSSES``          blocks closed by link loss since the start
``MISSING_WORDS``        output beats whose word was missing since the start
``OVERRUNS``             overrun pulses of all partitions since the start
=======================  ==============================================================

The 32-bit counters wrap at ``2^32`` and the bank counters at ``2^48``. During
a measurement the counters lag the ports by a few core cycles. They are final
once ``STATUS`` shows IDLE after a STOP.

6.2 CTRL and CONFIG
-------------------

The fields of ``CTRL`` and ``CONFIG`` are listed in the table below. A field is
written only when the strobe of its byte is 1.

============  =====  ============  =================================================================
Register      Bits   Field         Meaning
============  =====  ============  =================================================================
``CTRL``      0      START         write 1 to start a measurement (held during a stop sequence)
``CTRL``      1      STOP          write 1 to stop it (held during the start preamble)
``CONFIG``    0      PATTERN       0 for PRBS13Q, 1 for PRBS31Q
``CONFIG``    1      ADAPT_EN      1 enables the target adaptation
``CONFIG``    6:4    MU            step ``16 >> MU``, values 5 to 7 read back as written and act as 4
``CONFIG``    8      STAT_OPEN     1 keeps the statistics region clocked between measurements
============  =====  ============  =================================================================

Bits of ``CONFIG`` and ``IRQ_ENABLE`` that no field names read 0, and writes to
them are ignored.

``CTRL`` bits are acted on only with ``WSTRB[0] = 1``. ``PATTERN``,
``ADAPT_EN`` and ``MU`` share byte 0 and ``STAT_OPEN`` is byte 1. ``PATTERN``,
``ADAPT_EN`` and ``MU`` reach the core as static levels and act as soon as they
are written. ``STAT_OPEN`` acts only in IDLE, at edge ``H+2`` of its write. The
outcome of each ``CTRL`` write in each state is given in section 7.

6.3 STATUS
----------

The fields of ``STATUS`` are listed in the table below. All unlisted bits read 0.

=====  ================  ====================================================================
Bits   Field             Meaning
=====  ================  ====================================================================
1:0    STATE             0 IDLE, 1 STARTING, 2 RUNNING, 3 STOPPING
2      BANKS_FINAL       a stop sequence has ended, both banks are final
3      LOCK              the checker is in lock; after a stop it keeps its last value until the next START
4      ACTIVE_BANK       bank that collects the current interval
5      BANK0_READY       bank 0 holds a finished interval that has fully drained
6      BANK1_READY       bank 1 holds a finished interval that has fully drained
7      STAT_CLOCKED      the statistics region is clocked and out of core reset
=====  ================  ====================================================================

A core reset returns every field to 0. ``STAT_CLOCKED`` is then 1 from the end
of the reset until the statistics region has written both banks, about 260 core
cycles, and 0 afterwards unless ``STAT_OPEN`` is set. ``BANKS_FINAL`` falls at
the next START. The active bank reads ready only while ``BANKS_FINAL`` is 1,
because its interval is then final. At a START its ``READY`` bit falls with
``BANKS_FINAL`` and rises again four core cycles later, when the start swap
has made the other bank active.

6.4 EVENTS and IRQ_ENABLE
-------------------------

``EVENTS`` holds sticky event bits, and ``IRQ_ENABLE`` has one enable per bit.
The bits are listed in the table below.

=====  ==============  ====================================================================
Bit    Event           Set when
=====  ==============  ====================================================================
0      OVERRUN         ``OVERRUNS`` changes while STATE is RUNNING or STOPPING
1      MISSING         ``MISSING_WORDS`` changes while STATE is RUNNING or STOPPING
2      LINK_LOST       ``LINK_LOSSES`` changes while STATE is RUNNING or STOPPING
3      LOCK_LOST       the checker loses lock while STATE is RUNNING or STOPPING
4      BANK_READY      a ``BANKn_READY`` bit rises while the internal core reset is low
5      SWAP_LATE       a strobe is taken while a swap is pending or outstanding
=====  ==============  ====================================================================

Each source is compared with its value one ``cfg_clk`` cycle earlier, so a
counter that steps more than once in that time sets its bit once. Writing 1 to
a bit with ``WSTRB[0] = 1`` clears it, and writing 0 leaves it. A bit that is
set in the cycle it is cleared stays set. ``BANK_READY`` is set after every
swap once the old bank has drained, when a stop sequence ends, and at every
START, when the bank holding the previous results becomes ready.
``IRQ_ENABLE`` is written from byte 0.

6.5 48-bit values
-----------------

The time registers and the bank counters are 48 bits wide and are read as a
low and a high word. Reading the low word returns bits 31 to 0 and copies bits
47 to 32 into one high-half latch, which every high-word address reads (bits 15
to 0, upper bits 0). A pair is therefore read low word first, with no other
low-word read between. The latch is shared by ``INTERVAL_TIME``,
``BANKn_TIME``, the bank counters and ``HIST``, and it is cleared only by the
cfg reset.

6.6 Bank counters
-----------------

The counters of bank ``n`` are those collecting the current interval while
``ACTIVE_BANK = n``, and the last interval's totals otherwise. Both views are
switched in one core cycle at each swap, so a counter read never mixes two
intervals.

6.7 TARGET
----------

``TARGET[i]`` is the adaptation accumulator of target ``i = 4p + c`` for
previous level ``p`` and current level ``c``. A read returns the 10-bit
accumulator in bits 9 to 0, with the target in bits 9 to 4 and the fraction in
bits 3 to 0. A write with ``WSTRB[0] = 1`` sets the accumulator to
``WDATA[5:0] x 16`` and broadcasts the target to the partitions. Writes need the
statistics region clocked (section 5.2). The reset values are listed in the
table below as read values. A START keeps the accumulators.

==========  ==========  ==========  ==========  ==========
``p``       ``c = 0``   ``c = 1``   ``c = 2``   ``c = 3``
==========  ==========  ==========  ==========  ==========
0           ``0x010``   ``0x0F0``   ``0x1D0``   ``0x2B0``
1           ``0x070``   ``0x150``   ``0x230``   ``0x310``
2           ``0x0F0``   ``0x1D0``   ``0x2B0``   ``0x390``
3           ``0x150``   ``0x230``   ``0x310``   ``0x3F0``
==========  ==========  ==========  ==========  ==========

6.8 Histogram window
--------------------

Histogram counter ``j`` (0 to 255) of bank ``b`` has its low word at
``0x1000 + 0x800 x b + 8 x j`` and its high word 4 bytes above. The bins are
defined in the specification, section 6.1. A low-word read goes to the bank's
SRAM and latches the high half as in section 6.5. A high-word read returns the
latch and is always OKAY. A word not yet updated in the bank's current interval
reads 0. Writes into the window are ignored.

7 Concurrent Requests
=====================

The outcome wherever two requests can meet on one address or resource is given
in the table below.

=============================================  ====================================================================
Requests                                       Outcome
=============================================  ====================================================================
write and read of one register together        the write is served first, and the read returns the written value
two histogram reads back to back               served one after the other, the second low read replaces the latch
START while STARTING or RUNNING                ignored, OKAY
START while STOPPING                           OKAY, held, the new measurement starts one cycle after the stop ends
STOP while IDLE or STOPPING                    ignored, OKAY
STOP while STARTING                            OKAY, held, the stop begins at the end of the preamble
START and STOP in one write                    in IDLE a start that stops at the end of the preamble, otherwise each bit alone
``CONFIG`` write during a measurement          PATTERN, ADAPT_EN and MU act at once, STAT_OPEN at the next IDLE
``TARGET`` write in the cycle of an LMS step   the written value is stored and broadcast, the LMS step is lost
``TARGET`` write during the start preamble     broadcast in its own cycle, the preamble resumes one cycle later
``TARGET`` write between measurements          accumulator only, the partitions receive it at the next START
``TARGET`` write in the last STAT cycle        OKAY, taken when STAT next runs, and until then TARGET reads the old value
histogram read during a swap                   after the swap a read of the new active bank returns the new interval
histogram read of a bank while it drains       the value at the read, events still in flight arrive later
lo and hi counter pair read across a swap      both halves come from the low read, so the pair is consistent
``EVENTS`` clear as the same bit is set        the bit stays set
strobe during STARTING or STOPPING             taken as in RUNNING with its own swap, a close waits for its swap
strobe in IDLE                                 ignored, INTERVAL is unchanged and no swap is made
strobe while a swap is pending or outstanding  ``SWAP_LATE`` is set, one swap serves both intervals
any access while the cfg reset is high         no handshake, a transaction in progress gets no response
register access while the core reset is high   OKAY, counters read their reset values
histogram read or target write in core reset   SLVERR, nothing written
START while the core reset is high             ignored, OKAY
core reset during a START's time sample        the sample is dropped, ``INTERVAL_TIME`` keeps its value
histogram read in flight as STAT stops         SLVERR, unless the statistics region has already answered
=============================================  ====================================================================

The swap rows need one more word. The statistics region serves a histogram
read in a single core cycle, and the read sees the bank as it is in that cycle.
A bank that has just become active reads 0 for every word that the new interval
has not yet updated. The ``READY`` bit of a bank rises only after its last
event has been written, so reads of a bank whose ``READY`` bit is 1 are final.
The internal core reset follows ``core_rst_n`` by 3 or 4 ``cfg_clk`` cycles on
both edges, which sets the window of the core reset rows.

8 Integration Notes
===================

8.1 Clocks and resets
---------------------

``cfg_clk`` must come from the same PLL as ``core_clk``, at half its frequency,
with every rising edge on a rising edge of ``core_clk``. The paths between the
two are timed as synchronous, so the chip must deliver both edges balanced at
the pins. ``tb_clk`` may have any phase. Every reset is synchronized and then
used synchronously, so the clocks of its domain must run while it is low:
``cfg_clk`` and ``core_clk`` for the core and cfg resets, ``tb_clk`` for the
tb reset (specification, section 8.5). The resets may be asserted and
released in any order. At power-up all three are
asserted together for at least 2 ``tb_clk`` cycles (12.8 ns), which covers the
minimum of each. The minimum lengths are derived in the specification, section
8.5.

8.2 Before a START
------------------

Before a START the following must hold.

* Both ``cfg_rst_n`` and ``core_rst_n`` are released, and ``STATE`` is IDLE.
* ``CONFIG`` holds the pattern, ``ADAPT_EN`` and ``MU`` of the measurement.
* Any ``TARGET`` writes are done, with ``STAT_OPEN`` set or within the settling
  time after a core reset while ``STAT_CLOCKED`` is 1.
* ``EVENTS`` is cleared and ``IRQ_ENABLE`` set as wanted.
* ``tb_rst_n`` is released, so that the start time can be sampled.

A START may be written as soon as the resets are released. After a cfg reset
its start time is sampled at the end of a quiet time, up to 24 ``cfg_clk``
cycles after ``cfg_rst_n`` rises (specification, section 8.5), and in every
case it is a time count taken after the START.

Beats may arrive at any time. Those before the ingress opens, 27 core cycles
after the START handshake, are refused. A STOP may follow the START at once.
Written during the preamble, it is held to the preamble's end and no beat is
accepted. A START written while ``STATE`` is STOPPING is held until the stop
has ended.

8.3 Reading a finished interval
-------------------------------

During a measurement each strobe swaps the banks. The host waits for
``BANK_READY`` in ``EVENTS`` (or reads ``STATUS``), and reads the bank that is
not ``ACTIVE_BANK`` while its ``READY`` bit is 1, as follows.

#. Read ``BANKn_INTERVAL`` and the ``BANKn_TIME`` pair.
#. Read the four counter pairs and the histogram words needed, each low word
   before its high word.
#. Read ``BANKn_INTERVAL`` again. If it has changed, the bank was swapped under
   the reads and the results belong to two intervals.

The reads must finish within one interval, since the next swap makes the bank
active again.

8.4 After a STOP
----------------

The stop sequence ends with ``STATE`` IDLE and ``BANKS_FINAL`` 1, at least
``N + 10`` core cycles after the STOP handshake, and sets ``BANK_READY``. The
active bank holds the last interval and the other bank the interval before it,
and both read ready. Labels and counters are read at any time. Histogram reads need ``STAT_OPEN`` set, and
are refused with SLVERR otherwise. Both banks keep their contents until the
next START, which keeps the last interval in its bank, marks that bank ready
and begins in the other.
