.. ======================================================================
.. interface.rst
.. Ports, registers and tag format of the detector
.. ======================================================================

=====================================
Detector Interface
=====================================

The detector ``bwdet_top`` takes sixteen 20 MHz subchannels on four receive
chains from the channelizer at its west edge, passes every sample to the
capture engine at its east edge after a constant delay, and sends one 64-bit
tag per detected PPDU east. Software configures it and reads its status over a
32-bit AHB-Lite port on the north edge. This document states everything that
is seen at the ports and registers. The processing behind it is specified in
the Detector Specification.

1 Top-Level Ports
=================

1.1 Clocks, resets and strobes
------------------------------

The following table lists the clock, reset and strobe ports. All are on the
north edge except the test ports, which are on the south edge.

==============  ====  =========  ===============================================
Port            Dir   Clock      Function
==============  ====  =========  ===============================================
clk_root        in    --         1062.5 MHz radio clock from the PLL
hclk            in    --         250 MHz register port clock, asynchronous
div_sync        in    clk_root   divider phase strobe, active high, one cycle
rst_n           in    async      radio reset, active low
hresetn         in    hclk       register port reset, active low, synchronous
test_mode       in    static     1 selects the scan configuration
scan_en         in    clk_root   1 shifts the scan chains
scan_in[54:0]   in    clk_root   scan chain inputs
scan_out[54:0]  out   clk_root   scan chain outputs
==============  ====  =========  ===============================================

``clk_half`` (531.25 MHz) and ``clk_qtr`` (265.625 MHz) are made inside the
block from ``clk_root`` (section 3). ``clk_qtr`` is the clock of the west and
east ports.

1.2 West sample ports
---------------------

There is one west port for each lane ``k`` = 0 to 7. Every bit is sampled on
the rising edge of ``clk_qtr``.

======================  ====  ================================================
Port                    Dir   Function
======================  ====  ================================================
west_l<k>_valid         in    a sample is present in this cycle
west_l<k>_stream[2:0]   in    bit 2 is the subchannel (2k or 2k+1), bits 1:0
                              the receive chain
west_l<k>_iq[23:0]      in    I in bits 23:12, Q in bits 11:0, both two's
                              complement
======================  ====  ================================================

The channelizer drives all eight west ports in lockstep, with the same valid
pattern and stream order. The eight streams of one sample instant arrive in
the order 0 to 7, and the next instant starts again with stream 0. Every
sample instant arrives within one ``clk_qtr`` cycle after its time on a
steady 20 Msps schedule, and a sample may arrive in every ``clk_qtr`` cycle
within that bound. An instant arrives with its stream 7 sample. The bound
is derived in the Detector Specification, sections 5.2 and 5.3. The
average load is 160 Msps per port, 60.2% of the ``clk_qtr`` cycles. There
is no backpressure.

1.3 East ports
--------------

================  ====  ======================================================
Port              Dir   Function
================  ====  ======================================================
east_l<k>_valid   out   copy of west_l<k>_valid
east_l<k>_stream  out   copy of west_l<k>_stream[2:0]
east_l<k>_iq      out   copy of west_l<k>_iq[23:0]
tag_valid         out   a tag is present in this cycle
tag_data[63:0]    out   the tag (section 5); zero while tag_valid is low
================  ====  ======================================================

Every east pass-through port repeats the value of its west port exactly four
``clk_qtr`` cycles later, including the value of ``iq`` and ``stream`` in
cycles in which ``valid`` is low. The delay is the same in every case. All
east ports are driven from registers on ``clk_qtr``. ``tag_valid`` is high
for exactly one ``clk_qtr`` cycle per tag, and two tags are at least one
cycle apart.

1.4 AHB-Lite register port
--------------------------

The port is an AHB-Lite slave on ``hclk`` with a 12-bit address.

================  ====  ======================================================
Port              Dir   Function
================  ====  ======================================================
ahb_hsel          in    slave select
ahb_haddr[11:0]   in    byte address
ahb_htrans[1:0]   in    transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite        in    1 for a write
ahb_hsize[2:0]    in    transfer size
ahb_hwdata[31:0]  in    write data, in the data phase
ahb_hready        in    the previous transfer has ended
ahb_hrdata[31:0]  out   read data, in the data phase
ahb_hreadyout     out   always 1: every transfer takes no wait state
ahb_hresp         out   always 0 (OKAY)
================  ====  ======================================================

A transfer starts in a cycle with ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` all high. Its data phase is the next cycle. The register is
selected by ``ahb_haddr[11:2]``. ``ahb_hsize`` is not decoded: every access
is taken as a 32-bit access, and a narrower write writes the whole word.
Unmapped addresses read as zero and ignore writes. ``ahb_hrdata`` carries the
register's value in the data phase of a read and is zero in every other
cycle.

Ordering on the register port is as follows.

- A read whose address phase coincides with the data phase of a write to the
  same register returns the newly written value.
- A write takes effect in the register file at the end of its data phase. It
  reaches the radio side with the next configuration transfer (section 4.2).
- A read of a status register returns a snapshot that is at most 16 ``hclk``
  cycles old (section 4.3).

2 Resets
========

2.1 Radio reset rst_n
---------------------

``rst_n`` resets every register on ``clk_root``, ``clk_half`` and
``clk_qtr`` except the clock divider. Its assertion is sampled by a two-stage
synchronizer on ``clk_qtr`` and pipelined at equal depth to every radio
register, so all radio logic enters and leaves reset within one ``clk_qtr``
cycle. If the synchronizer first samples ``rst_n`` low on ``clk_qtr`` rising
edge E1, the ``clk_qtr`` registers take their reset values on edge E5 and
those on ``clk_root`` and ``clk_half`` on their first edges after E4. The
radio logic is then in reset from E5, and the east ports are low from then
on. If the synchronizer first samples ``rst_n`` high on edge E1, the radio
logic works normally from edge E5, and the west sample present at E5 is the
first one taken. Because ``rst_n`` is asynchronous, E1 is known only to
within one cycle when ``rst_n`` changes close to an edge.

The minimum low time of ``rst_n`` is 8 ``clk_qtr`` cycles (30.1 ns) and at
least 3 ``hclk`` cycles. The ``hclk`` figure lets the register file see the
radio side's request for the configuration set (section 4.2) low. The
clocks must run throughout, and ``div_sync`` must be pulsed at least once
while ``rst_n`` is low, at least 4 ``clk_root`` cycles after ``rst_n`` falls
and at least 4 ``clk_qtr`` cycles before ``rst_n`` rises. A pulse that moves
the phase before the radio logic is in reset changes the length of one
``clk_qtr`` cycle of running logic, and the east ports are undefined from
that pulse until the radio logic is in reset.

While the radio logic is in reset:

- west samples are ignored,
- every east port is driven low, including ``tag_valid`` and ``tag_data``,
- the register port keeps working, and status reads return the values of the
  radio side, which are their reset values.

The first west sample taken after reset is the one present at E5. It appears at the east port
four cycles later, like every later sample. Detection restarts from nothing:
the radio side discards samples until a stream 0 sample arrives, requests the
configuration set, and holds every detection event off until each lane has
seen 200 sample instants since reset. No tag is ever formed from a sample that
was taken before the reset.

2.2 Register port reset hresetn
-------------------------------

``hresetn`` is a synchronous reset of every ``hclk`` register. It is timed as
an AHB input and is used without a synchronizer, so a transfer in the first
cycle after its release is served. Its minimum low time is 8 ``hclk`` cycles
(32 ns).

While ``hresetn`` is low the register port ignores transfers, with
``ahb_hreadyout`` high and ``ahb_hresp`` low. ``ahb_hrdata`` is low from the
first ``hclk`` edge that samples ``hresetn`` low, so a read whose data phase
ends at that edge returns its data. Every
configuration register returns to its reset value, and during the reset the
radio side takes the reset values as its configuration. After the release the
register file sends its set again (section 4.2). Detection goes on during and
after ``hresetn`` without a gap, with the configuration that reads back.

2.3 Start-up order
------------------

``clk_root`` and ``hclk`` run, then ``div_sync`` is pulsed while ``rst_n`` is
low, then ``rst_n`` and ``hresetn`` are released, in any order.

3 Clocks and the Divider Strobe
===============================

A two-bit counter on ``clk_root`` makes the divided clocks. ``clk_half`` is
the inverse of bit 0 and ``clk_qtr`` is bit 1, so both rise as the count
enters 2 from 1, and every rising edge of ``clk_qtr`` is also a rising edge
of ``clk_half`` except the one that a ``div_sync`` load at count 0 makes.

A ``div_sync`` pulse sampled high on a ``clk_root`` edge is registered on
that edge, and the count enters 2 on the next ``clk_root`` edge, which is a
rising edge of ``clk_qtr`` unless ``clk_qtr`` is already high. The rising
edges that follow are in the new phase. The pulse loads the count while a
two-stage synchronizer of ``rst_n`` on ``clk_root`` sees ``rst_n`` low,
which begins about two ``clk_root`` cycles after ``rst_n`` falls and so
before the radio logic is in reset (section 2.1). Otherwise, a pulse that
agrees with the running count has no effect, and a pulse that disagrees is
ignored and sets the sticky status bit ``STATUS.sync_mismatch``, which only
``rst_n`` clears. The counter has no reset, so its phase is unknown until
the first ``div_sync`` pulse.

In the scan configuration (``test_mode`` = 1) the divided clocks are replaced
by ``clk_root``.

4 Registers
===========

4.1 Register map
----------------

Every register is 32 bits wide. Bits not listed read as zero and ignore
writes. The following table lists the registers.

=======  ===========  ====  =================================================
Offset   Name         Type  Contents
=======  ===========  ====  =================================================
0x000    ID           RO    0x4257_4454
0x004    CTRL         RW    bit 0 ``enable``, reset 1
0x008    STF_CFG      RW    bits 3:0 ``stf_ratio``, reset 6;
                            bits 15:8 ``stf_min_len``, reset 48;
                            bits 23:16 ``stf_energy_min``, reset 4
0x00C    LTF_CFG      RW    bits 9:0 ``ltf_thresh``, reset 112
0x010    LINK_CFG     RW    bits 4:0 ``link_ratio``, reset 11;
                            bits 11:8 ``cfo_tol``, reset 2;
                            bits 23:16 ``mf_floor``, reset 48
0x014    TRACK_CFG    RW    bits 6:0 ``track_depth``, reset 16;
                            bits 13:8 ``track_margin``, reset 4
0x020    STATUS       RO    bit 0 ``cfg_loaded``; bit 1 ``sync_mismatch``;
                            bit 2 ``search_busy``; bits 7:4 ``primary``;
                            bit 8 ``primary_valid``
0x024    DROPS        RO    bits 15:0 triggers dropped
0x028    TAGS         RO    bits 15:0 tags sent
0x02C    SEARCHES     RO    bits 15:0 searches completed
0x030    LAST_SEARCH  RO    bits 11:0 root cycles of the last search
=======  ===========  ====  =================================================

``track_depth`` values 0 and above 64 are taken as 1 and 64. No PPDU is
detected with ``stf_ratio`` below 2, because every event needs the end of
the L-STF plateau (Detector Specification, section 3.7). Release 1.1 reset
``ltf_thresh`` to 128. The counters in DROPS, TAGS and SEARCHES wrap and
are cleared only by ``rst_n``. LAST_SEARCH counts ``clk_root`` cycles from
the start of a search to the cycle in which its last result leaves the
channel matcher, and saturates at 4095. ``primary`` reads 0 while
``primary_valid`` is 0.

4.2 Configuration transfer
--------------------------

The radio side runs on a copy of the whole configuration set (CTRL, STF_CFG,
LTF_CFG, LINK_CFG and TRACK_CFG), held in ``clk_qtr`` registers. The register
file sends the set by a two-phase handshake in the following cases:

- after every write to a configuration register,
- in the first cycle after ``hresetn`` is released,
- when the radio side requests it, which it does once after every ``rst_n``.

A write during a transfer is sent by the next transfer, so the radio side
always ends with the last written set. Writes in consecutive cycles are sent
as one set or as several, and the order of their arrival is that of the
writes. ``rst_n`` loads the reset values of section 4.1 into the radio
side's set, which is used until the first set from the register file
arrives. The radio side sets ``cfg_loaded`` when it has taken a set after
``rst_n``. Detection is off while ``cfg_loaded`` is low or ``enable`` is 0.
A transfer takes at most 12 ``hclk`` cycles.

4.3 Status snapshot
-------------------

The status registers are copied from the radio side to ``hclk`` registers by
a repeated handshake, so a read returns a consistent snapshot of all status
registers taken at most 16 ``hclk`` cycles before the read.

5 Tag Format
============

One tag is sent for every detected PPDU. The following table gives its
fields.

=======  ==============  ====================================================
Bits     Field           Contents
=======  ==============  ====================================================
63:56    sequence        tag count modulo 256, first tag after reset is 0
55:48    time            sample index of the latest L-LTF end event of the
                         trigger, modulo 256 (the SRAM address)
47:32    occupied        bit s set for each subchannel s of the PPDU
31:16    punctured       bit s set for each subchannel s of the channel that
                         the PPDU does not occupy
15:12    primary         primary subchannel after this tag
11:8     position        lowest subchannel of the channel
7:5      bandwidth       0 = 20, 1 = 40, 2 = 80, 3 = 160, 4 = 320 MHz
4        legal           the channel and its puncturing are legal
3        primary_in      the primary subchannel is occupied by this PPDU
2        primary_valid   the tracker has a primary
1:0      reserved        0
=======  ==============  ====================================================

Where one search finds several PPDUs, their tags are sent in ascending order
of their lowest occupied subchannel. Tags of different searches are sent in
the order of the searches.

6 Lane Partition Ports
======================

Every lane ``bwdet_lane`` has the ports in the following table. Every port
is registered inside the lane, and the top launches or captures it on the
same clock.

=====================  ====  ======  ========================================
Port                   Dir   Clock   Function
=====================  ====  ======  ========================================
clk_root               in    --      root clock
clk_half               in    --      clk_half, or clk_root in scan mode
clk_qtr                in    --      clk_qtr, or clk_root in scan mode
lane_rst_n             in    qtr     radio reset, active low, synchronous
west_valid             in    qtr     west sample port
west_stream[2:0]       in    qtr
west_iq[23:0]          in    qtr
east_valid             out   qtr     pass-through, two stages after west
east_stream[2:0]       out   qtr
east_iq[23:0]          out   qtr
cfg_enable             in    qtr     detection enabled and set loaded
cfg_stf_ratio[3:0]     in    qtr     configuration fields of section 4.1
cfg_stf_min_len[7:0]   in    qtr
cfg_stf_energy_min     in    qtr     [7:0]
cfg_ltf_thresh[9:0]    in    qtr
det_seq                out   half    toggles once for each detection event
det_sub                out   half    subchannel of the event within the lane
det_index[7:0]         out   half    sample index of the event
det_now[7:0]           out   half    index of the last completed instant
sram_seq0              out   root    toggles once for each new word
sram_addr0[7:0]        out   root    address of the word of subchannel 2k
sram_data0[31:0]       out   root    word of subchannel 2k
sram_seq1              out   root    the same for subchannel 2k+1
sram_addr1[7:0]        out   root
sram_data1[31:0]       out   root
scan_en                in    root    scan shift enable
scan_in[5:0]           in    root    chains 0 to 3 on clk_half, chain 4 on
                                     clk_qtr, chain 5 on clk_root
scan_out[5:0]          out   root
=====================  ====  ======  ========================================

``det_sub``, ``det_index``, ``sram_addr`` and ``sram_data`` hold their value
until the next toggle of their ``seq`` signal. A word is held for at least 32
``clk_root`` cycles, so the top takes it in the next write slot. Lane ``k``
takes top scan inputs ``scan_in[6k+5:6k]``; ``scan_in[54:48]`` are the top's
own chains.
