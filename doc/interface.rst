Interface
=========

The macro ``sts_che`` is one receive chain's STS channel estimator. It takes
the chain's sample bus and the row's pulse and sync signals, and it streams
one result frame for each packet. Software sets it up through a
request/acknowledge register port on the reference clock. This page gives
what is seen at the ports and registers. The arithmetic behind the results
is in the specification (sections Tracking, Integrity pass and Memories).

This page describes release 1.1. Release 1.0 differs only in header bit 4,
which reads 0 there, and in the ``ID`` register, which reads 0x43484501.

Every signal is active high unless its name ends in ``_n``. Every port on
``clk`` is sampled and driven on the rising edge of ``clk``. Ports on
``reg_clk`` are sampled and driven on the rising edge of ``reg_clk``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ============================================================
Port          Dir   Width Meaning
============= ===== ===== ============================================================
clk           in    1     compute clock, 124.8 MHz (8.012 ns), 50 MHz in scan shift
rst_n         in    1     compute reset, asserted low asynchronously, released
                          through a two-flop synchronizer on ``clk``
reg_clk       in    1     register clock, 38.4 MHz (26.041 ns), asynchronous to ``clk``
reg_rst_n     in    1     register port reset, asserted low asynchronously, released
                          through a two-flop synchronizer on ``reg_clk``
test_mode     in    1     1 in scan test: clock gates follow ``scan_en``, reset
                          synchronizers are bypassed and every SRAM enable is held low
scan_en       in    1     scan shift enable
scan_in       in    8     scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``
scan_out      out   8     scan chain outputs, same order
============= ===== ===== ============================================================

``rst_n`` and ``reg_rst_n`` must both be asserted across every change of
``test_mode``.

Samples
~~~~~~~

============= ===== ===== ============================================================
Port          Dir   Width Meaning
============= ===== ===== ============================================================
sample_i      in    24    in-phase parts of four chips, lane L in bits 6L+5 to 6L,
                          6-bit two's complement
sample_q      in    24    quadrature parts, same layout
============= ===== ===== ============================================================

Lane 0 carries the earliest chip, so chip ``n = 4c + L`` arrives in cycle
``c``. The bus is sampled in every cycle. It carries no valid signal,
because the chip rate never stops.

Pass-through
~~~~~~~~~~~~

=================== ===== ===== ========================================================
Port                Dir   Width Meaning
=================== ===== ===== ========================================================
west_polarity       in    1     polarity of the pulse marked by ``west_pulse``
                                (0 is +1, 1 is -1)
west_pulse          in    1     a pulse slot carries a pulse
west_segment_sync   in    1     first cycle of a 512-chip segment
west_packet_sync    in    1     first cycle of a packet's STS
east_polarity       out   1     ``west_polarity`` registered once
east_pulse          out   1     ``west_pulse`` registered once
east_segment_sync   out   1     ``west_segment_sync`` registered once
east_packet_sync    out   1     ``west_packet_sync`` registered once
=================== ===== ===== ========================================================

The four pass-through registers are not reset by ``rst_n``, so a copy in
reset still passes the syncs along the row. Each copy sees the syncs one
cycle later than its west neighbour and delays its samples by its row
position (register ``CONTROL``) to line them up again. With row position
P, the sync signals at ``west_`` in cycle ``t + P`` belong to the samples
at ``sample_`` in cycle ``t``.

Readout
~~~~~~~

============= ===== ===== ============================================================
Port          Dir   Width Meaning
============= ===== ===== ============================================================
readout_data  out   32    frame word
readout_valid out   1     a word is offered
readout_last  out   1     the offered word is the last of its frame
readout_ready in    1     the receiver takes the offered word
============= ===== ===== ============================================================

A word moves in every cycle in which ``readout_valid`` and
``readout_ready`` are both 1. Once ``readout_valid`` is 1, it and the
offered word stay unchanged until the word has moved. ``readout_valid``
is 0 while the compute side is in reset and in the first cycle after its
reset ends. A compute reset ends a frame without ``readout_last``, so the
receiver must be reset with the macro's compute side.

Register port
~~~~~~~~~~~~~

============= ===== ===== ============================================================
Port          Dir   Width Meaning
============= ===== ===== ============================================================
cfg_req       in    1     access request, four-phase handshake
cfg_write     in    1     1 for a write, 0 for a read
cfg_addr      in    8     register index (not a byte address)
cfg_wdata     in    32    write data
cfg_ack       out   1     access done
cfg_rdata     out   32    read data, valid while ``cfg_ack`` is 1 after a read
============= ===== ===== ============================================================

An access runs as a four-phase handshake on ``reg_clk``:

1. The host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all four until ``cfg_ack`` rises.
2. The macro performs the access on ``clk`` and raises ``cfg_ack``. For a
   read, ``cfg_rdata`` is valid from that cycle until ``cfg_ack`` falls.
3. The host lowers ``cfg_req``.
4. The macro lowers ``cfg_ack``. The host may raise ``cfg_req`` again in the
   cycle after it sees ``cfg_ack`` low.

Apart from the accesses around a reset bounded below, an access takes at
most 4 ``reg_clk`` cycles and 4 ``clk`` cycles from ``cfg_req`` to
``cfg_ack`` (136 ns at the nominal clocks). ``cfg_ack`` never rises for an
access that the compute side has not performed, and an access is performed
exactly once whatever reset of one domain alone happens during it (section
Resets in the specification).

An access in flight or raised while ``rst_n`` is asserted, and the first
access raised after ``rst_n`` is released, raise ``cfg_ack`` at most 13
``reg_clk`` cycles and 7 ``clk`` cycles (395 ns) after the release at the
pin or after their own ``cfg_req``, whichever is later. After ``reg_rst_n``
alone, the first access raised after the release raises ``cfg_ack`` at most
9 ``reg_clk`` cycles and 4 ``clk`` cycles (266 ns) after the release or
after its ``cfg_req``, whichever is later. After both resets, the first
access raises it at most 12 ``reg_clk`` cycles and 7 ``clk`` cycles
(369 ns) after the later of the two releases and its ``cfg_req``. Where the
compute side was reset, most of this time goes to its reset flag, which
clears on the fourth change of the ``reg_clk`` side's echo (section Resets
in the specification).

SRAM BIST
~~~~~~~~~

============= ===== ===== ============================================================
Port          Dir   Width Meaning
============= ===== ===== ============================================================
bist_en       in    1     BIST owns the SRAMs; allowed at any time
bist_select   in    3     SRAM and port of the access (table below)
bist_addr     in    9     word address; bit 8 is unused for the combined SRAMs
bist_men      in    1     memory enable of the access
bist_wen      in    1     write enable
bist_ren      in    1     read enable
bist_wdata    in    64    write data; bits 31 to 0 for the combined SRAMs
bist_mask     in    64    bit write mask, 1 writes the bit
bist_rdata    out   64    read data, four cycles after the request
============= ===== ===== ============================================================

============ ===============================================
bist_select  SRAM and port
============ ===============================================
0 to 3       ``u_segment_mem[0]`` to ``[3]``
4, 5         ``u_combined_mem[0]``, ``[1]``, port A
6, 7         ``u_combined_mem[0]``, ``[1]``, port B
============ ===============================================

The BIST inputs are registered at the pins, broadcast to the selected
SRAM's BIST inputs one cycle later, and the read data is registered at the
SRAM outputs and again after the select. A read requested in cycle ``t``
(``bist_men`` and ``bist_ren`` at 1) shows on ``bist_rdata`` in cycle
``t + 4``, from a register at the port. Bits 63 to 32 read as 0 from a
combined SRAM. ``bist_rdata`` holds its value in cycles with no read. It
reads 0 after a compute reset, and a request that is not performed leaves
it unchanged. A BIST write goes through either port of a combined SRAM
(``bist_select`` 4 to 7), and bits 31 to 0 of ``bist_mask`` count.

The BIST inputs are ignored while ``bist_en`` is 0. An access requested in
the cycle in which ``bist_en`` rises, or in either of the two cycles after
it, is not performed, because the SRAM enables are held low around each
change of the SRAMs' BIST enable (section BIST in the specification). The
last access performed before BIST ends is the one requested in the cycle
before ``bist_en`` falls. When ``bist_en`` falls at the pin in cycle ``t``,
a packet sync on the ``west_`` pins is accepted again from cycle ``t + 3``.

South edge pin order
--------------------

All ports except ``west_`` and ``east_`` stand on the south edge. From west
to east, the groups are:

====== ======================================================================
Order  Group
====== ======================================================================
1      ``bist_rdata``, ``bist_mask``, ``bist_wdata``, ``bist_addr``,
       ``bist_select``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_en``
2      ``cfg_rdata``, ``cfg_wdata``, ``cfg_addr``, ``cfg_write``, ``cfg_req``,
       ``cfg_ack``, ``reg_clk``, ``reg_rst_n``
3      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
4      ``clk``, ``rst_n`` (at the middle of the edge)
5      ``sample_i``, ``sample_q``, interleaved by bit (``sample_i[0]``,
       ``sample_q[0]``, ``sample_i[1]``, ...)
6      ``readout_ready``, ``readout_valid``, ``readout_last``, ``readout_data``
====== ======================================================================

Within a group, buses run from bit 0 at the west end to the top bit at the
east end, in the order listed. The ``west_`` pins stand on the west edge and
the ``east_`` pins on the east edge, at identical offsets from the south
edge, so a copy abuts the next one. The pin script (flow/floorplan.py)
reads this table's order from its own list, and the front end uses the same
order.

Registers
---------

Registers sit in the ``clk`` domain and are reset by ``rst_n``. Reads of an
unmapped index return 0, and writes to one are ignored. Fields not listed
read as 0.

===== ============ ==== ======================================================
Index Name         Type Fields
===== ============ ==== ======================================================
0x00  ID           RO   [31:0] 0x43484502 (release 1.0: 0x43484501)
0x01  CONTROL      RW   [0] enable, reset 0; [5:4] row position, reset 0
0x02  SEGMENTS     RW   [6:0] segments per packet S, reset 64
0x03  THRESHOLD_A  RW   [15:0] threshold 1, [31:16] threshold 2, reset 0
0x04  THRESHOLD_B  RW   [15:0] threshold 3, reset 0
0x05  LOOP         RW   [3:0] phase gain shift k1, reset 1; [11:8] drift gain
                        shift k2, reset 3
0x06  STATUS       RO   [0] packet in progress (segments or integrity);
                        [1] integrity pass running; [2] BIST owns the SRAMs;
                        [3] result slot 0 holds a frame (ready or streaming,
                        not while filling); [4] the same for result slot 1;
                        [15:8] next packet number. Bits 0 and 2 can both
                        read 1 in the first cycle of BIST.
0x07  COUNTS       RW1C [7:0] ignored segment syncs; [15:8] excess segments;
                        [23:16] lost results; [31:24] dropped packets
0x08  LATENCY      RW1C [7:0] longest segment update; [15:8] last segment
                        update, in ``clk`` cycles
===== ============ ==== ======================================================

``SEGMENTS``, the thresholds and the loop gains are sampled at each
accepted packet sync. A write during a packet changes nothing until the
next packet. ``SEGMENTS`` values of 0 and above 64 mean 64, and
``SEGMENTS`` reads back the value written.

A packet sync is accepted while ``CONTROL.enable`` is 1. Clearing it lets a
packet in progress run to its end. The row position acts at once and must
only be written while ``enable`` is 0 and no packet is in progress. One
write may set the row position and ``enable`` together.

Each ``COUNTS`` field saturates at 255. Writing ``COUNTS`` clears every
field whose bits in the write data are not all 0. ``LATENCY`` behaves the
same way. A count that increments in the cycle of a clearing write is
cleared, and the increment is lost.

The counts are:

- ignored segment syncs: a segment sync while a packet is in progress that
  arrives inside a running segment (fewer than 128 cycles after the last
  accepted one), or in a cycle at an odd distance from the packet sync;
- excess segments: a segment sync after S segments of the packet have been
  accepted, including one during the integrity pass;
- lost results: a finished frame replaced before it was read out;
- dropped packets: a packet sync that arrives while segments are still being
  collected, which ends the previous packet with no result.

Result frame
------------

The macro streams one frame for each packet whose segments all arrived.
Frames leave in the order their packets finished. A frame holds
``1 + LAGS + N`` words, where ``LAGS`` is 64 and N is the number of
segments that the integrity pass checked.

============== ===============================================================
Word           Contents
============== ===============================================================
0 (header)     [31:24] packet number; [22:16] segments S; [14:8] checked N;
               [7] integrity complete (N equals S); [6] overrun, at least one
               result was lost since the previous frame; [5] aborted;
               [4] full scale, pass 2 wrote a combined tap part of 0x7FFF or
               0x8000 for the packet, clipped or not (0 in release 1.0).
               Other bits are 0.
1 to LAGS      combined tap k = word - 1: [31:16] quadrature, [15:0] in-phase,
               16-bit two's complement
LAGS+1 and on  segment s = word - LAGS - 1: [31:16] magnitude key of the
               segment against the final combined CIR, [15:0] phase residual,
               a fraction of a turn
============== ===============================================================

The packet number counts accepted packet syncs since the compute reset,
starting at 0, modulo 256. ``readout_last`` is 1 on the last word.

Bit 4 is the packet's full-scale flag. It stays 1 when such a tap falls back
below full scale in a later segment, and the integrity results never set it.
The rule is in the specification (sections Pass 2: rotate and combine and
Result slots).

An aborted frame is a single word with header bits [31:24] of the frame it
ends, bit 5 set and every other bit 0, so its bit 4 is 0 even when the
frame it ends has bit 4 set. It is sent only to close a frame that
``bist_en`` cut short (section Requests that meet).

Requests that meet
------------------

======================================== ===============================================
Case                                     Outcome
======================================== ===============================================
Tracking and readout on a combined SRAM  Port A belongs to tracking and integrity. On
                                         port B, a tracking or integrity write wins and
                                         the readout's read waits a cycle. The readout
                                         only reads a slot that no write can address.
Register write during a packet           Sampled fields take effect at the next packet
                                         sync. The counts and the latency take a clear
                                         at once.
BIST against functional access           ``bist_en`` aborts the packet and the integrity
                                         pass, idles tracking and discards both result
                                         slots. The functional side makes no SRAM access
                                         while ``bist_en`` is 1. A packet that BIST
                                         aborts and the frames that it discards are not
                                         counted in ``COUNTS`` and do not set the
                                         overrun bit.
``bist_en`` during a frame               The offered word stays until it is taken. The
                                         next word is the aborted frame word with
                                         ``readout_last``, then ``readout_valid`` falls
                                         unless the header of a frame released after
                                         BIST follows at once. When the word on offer is
                                         the frame's last, the frame ends there and no
                                         aborted word follows. A frame waiting to start
                                         is discarded unseen.
Packet sync during segments              The packet is dropped (no frame) and counted;
                                         the sync starts the new packet.
Packet sync during integrity pass        The pass stops. The frame is released with the
                                         segments checked so far, bit 7 at 0, and the
                                         sync starts the new packet.
Readout stalled across packets           A packet never writes the slot being read out.
                                         A finished frame waiting behind it is replaced
                                         by the next one, which counts a lost result and
                                         sets the overrun bit in the next frame sent.
Packet sync during segments, flag set    The packet is dropped with its flag, so the
                                         flag never reaches a frame. The new packet's
                                         frame carries only its own flag.
Packet sync during integrity, flag set   Pass 2 of all S segments has run by then, so
                                         the frame released carries the flag of all S
                                         segments, whatever N is. The sync clears the
                                         flag for the new packet only.
Two frames waiting, flags differ         Each frame carries its own packet's flag, in
                                         either slot and however long the readout
                                         stalls.
Third packet replaces a waiting frame    The frame sent carries the flag of the
                                         replacing packet, not that of the lost frame.
``bist_en`` during a packet              The packet is aborted and both slots are
                                         discarded, so neither its flag nor that of a
                                         frame waiting in a slot reaches the readout. A
                                         frame cut short ends with the aborted frame
                                         word, whose bit 4 is 0. The first packet after
                                         BIST starts with the flag at 0.
Compute reset during a packet            The reset clears the flag with the packet and
                                         both slots, and ``CONTROL.enable`` is 0 after
                                         it. A packet sync right after the reset is
                                         therefore ignored and not counted, and so are
                                         its segment syncs. The first packet after
                                         software sets ``enable`` again is number 0 and
                                         carries only its own flag.
Compute reset during BIST                Counting from the cycle ``a`` in which
                                         ``rst_n`` falls at the pin, requests up to
                                         cycle ``a - 3`` are performed as usual and none
                                         from cycle ``a`` on. Whether those of cycles
                                         ``a - 2`` and ``a - 1`` are performed, and what
                                         the SRAM that they address holds afterwards,
                                         are free, because the SRAMs' BIST enable falls
                                         with the reset and not after a quiet window.
                                         The other SRAMs keep their contents. If
                                         ``bist_en`` is still 1, BIST starts again as
                                         for a rise of ``bist_en`` in cycle ``r + 2``,
                                         where ``rst_n`` rises at the pin in cycle
                                         ``r``.
Segment sync inside a segment            Ignored and counted.
Segment sync after S segments            Ignored and counted.
Segment and packet sync together         The packet starts and the segment is its first.
Register access and compute reset        The access is performed once, after the reset
                                         ends (section Resets in the specification).
======================================== ===============================================
