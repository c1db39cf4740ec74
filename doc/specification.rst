Seneca-CHE specification
========================

Seneca-CHE is the STS channel estimator of a UWB secure-ranging receiver.
It is hardened as an IHP SG13G2 macro, ``sts_che``, that runs at 124.8 MHz
(a quarter of the 499.2 MHz chip rate), and the chip places four copies in
a row, one for each antenna's receive chain. A copy correlates four complex
samples per cycle against the expected STS polarity, builds a 64-tap channel
impulse response (CIR) for every 512-chip segment, tracks the residual
carrier drift from segment to segment, and adds each phase-corrected segment
into a combined CIR. After the STS it checks every stored segment against
the final combined CIR and streams the results out over valid/ready.

The ports, registers and result frame are in the interface description. The
bit-exact reference model is ``model/che_model.py``. Where this text and the
model differ, the difference is a bug in one of them, and this text decides.
This text describes release 1.1, which adds the full-scale flag (section
Pass 2: rotate and combine) to release 1.0. Release 1.2 keeps that function
and puts more of its registers behind clock gates (section Clock gating).

Data flow
---------

.. code-block:: text

   sample_i/q --> input stage --> correlator (LAGS lags) --> dump bank
   west_*     --> pass-through --> east_*        |               |
        \--> polarity window replicas ---------/                 v
                                         tracking: pass 1, CORDIC, loop,
                                         CORDIC, pass 2 <--> combined SRAMs
                                                  |     --> segment SRAMs
                                         integrity pass (after the STS)
                                                  |
                                         readout --> readout_data

================ ===============================================================
Unit             Job
================ ===============================================================
input stage      registers the sample bus and delays it by the row position
                 (0 to 3 cycles)
pass-through     registers polarity, pulse, segment sync and packet sync once
                 and drives them east and to the correlator; not reset
che_correlator   LAGS lag accumulators (12-bit I and Q), polarity window,
                 segment timing
che_dump         captures every lag at the end of a segment and presents two
                 taps per cycle to tracking; clock gated
che_control      packet and segment sequencing, counts, BIST abort
che_tracking     pass 1, vectoring CORDIC, weight, loop, rotation CORDIC,
                 pass 2, latency register; owns the eight multipliers
che_integrity    after the STS, drives the tracking datapath over every stored
                 segment and writes the results
che_readout      two result slots, frame sequencing, valid/ready
che_registers    register file on ``clk`` behind the ``reg_clk`` handshake
che_bist         BIST port registers, broadcast and read-back select
che_sram_*       SRAM wrappers with read registers at DOUT
================ ===============================================================

The size parameter is ``LAGS``, the number of lags: 64 as built, 48 to 64 in
steps of 8 accepted. One pass over the CIR reads two taps per cycle, so it
takes ``LAGS/2`` cycles.

Correlator
----------

Chip index n within the packet counts from the packet sync, so chip
``n = 4c + L`` is lane L in cycle c after the packet sync. A pulse slot
starts every 8 chips, so slots fall in the cycles at an even distance from
the packet sync, including the packet sync cycle itself. In a slot cycle the
window takes the slot's polarity value p:

========================= ==========
``pulse``, ``polarity``   p
========================= ==========
1, 0                      +1
1, 1                      -1
0, any                    0
========================= ==========

A pulse strobe in a cycle that is not a slot is ignored. The window keeps
the last eight slot values, ``w[0]`` the newest. It is cleared at packet
sync, so the packet sync cycle loads ``w = {p, 0, 0, 0, 0, 0, 0, 0}``, and it
carries over segment boundaries.

Lag ``k = 8g + j`` (g is 0 to 7, j is 0 to 7) accumulates

.. code-block:: text

   A_k = sum over the 64 chips n = 8m + j of the segment:  r[n] * p[m - g]

separately for I and Q, where ``p[m - g]`` is the window entry ``w[g]`` in
the slot cycle of chip 8m. In a slot cycle the lags with j below 4 add lane
j, and in the next cycle the lags with j of 4 and above add lane ``j - 4``,
against the same window. Each lag updates every second cycle.

A segment runs for exactly 128 cycles from the cycle of its accepted segment
sync. The first update of each lag in the segment loads the term instead of
adding it. Every term lies in -32 to +32, and the sum of 64 terms leaves the
12-bit range only at +2048, when all 64 terms are +32 (a sample of -32 against -1). Each
addition saturates to -2048 and +2047, so that sum is stored as +2047.

In the cycle after the segment's 128th cycle the dump bank captures every
lag. Because a new segment can start in that same cycle, the accumulators
load its first terms on the same edge. The dump bank is only loaded at that
edge, and tracking has always finished with the previous capture by then
(section Schedule). An assertion in ``che_dump`` checks it.

The input stage and the window replicas line the samples up with the syncs.
The window replicas and the correlator's sync decode load from the
``west_`` pins in the same cycle as the pass-through registers. With row
position P the sample register is followed by P more registers, so the
samples of a cycle meet their syncs in the cycle when the pass-through
registers hold them.

Tracking
--------

Tracking runs once for each captured segment s, with CIR ``X[k]`` from the
dump bank (12-bit I and Q) and the combined CIR ``C[k]`` from the combined
SRAMs (16-bit I and Q). For the first segment of a packet (s = 0) ``C``
reads as 0 throughout, so every packet starts from an empty combined CIR
without clearing any SRAM.

Pass 1: phasor
~~~~~~~~~~~~~~

.. code-block:: text

   P = sum over k of X[k] * conj(C[k])
   Pr = sum Xi*Ci + Xq*Cq        Pi = sum Xq*Ci - Xi*Cq

Each product is 12 by 16 bits. ``Pr`` and ``Pi`` are exact 35-bit two's
complement sums. Two taps a cycle use the eight multipliers.

Normalization
~~~~~~~~~~~~~

For a two's complement value v, ``nb(v)`` is the number of bits that v needs
beside its sign: the bit length of v for v of 0 or more, and of ``-v - 1``
for negative v. Let ``n = max(nb(Pr), nb(Pi))``.

- If n is 0 (both parts are 0 or -1), P is a zero phasor: angle 0,
  magnitude key 0, weight 0.
- Otherwise the shift is ``sh = n - 13`` (-12 to 21). Both parts are shifted
  by sh, to the right arithmetically (rounding towards minus infinity) for
  sh above 0 and to the left for sh below 0. The larger part then lies in
  4096 to 8191 or -8192 to -4097.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

Angles are 16-bit fractions of a turn (0x4000 is a quarter turn), and z
arithmetic wraps modulo 2^16. x and y are 18-bit two's complement and never
overflow.

1. If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 0x8000``. Otherwise ``z = 0``.
2. For i = 0 to 15, with ``>>>`` an arithmetic shift right:

   - if ``y >= 0``: ``x, y, z = x + (y >>> i), y - (x >>> i), z + a[i]``
   - else: ``x, y, z = x - (y >>> i), y + (x >>> i), z - a[i]``

3. The phasor angle is ``theta = z``, and ``M = x`` (about 1.6468 times the
   normalized magnitude, from 6,745 to 19,081). Because the shifts truncate,
   the angle is within 13 LSB of the true one over every normalized input.

The constants are ``a[i] = round(65536 * atan(2^-i) / (2 * pi))``:

=== ===== === ===== === ===== === =====
i   a[i]  i   a[i]  i   a[i]  i   a[i]
=== ===== === ===== === ===== === =====
0   8192  4   651   8   41    12  3
1   4836  5   326   9   20    13  1
2   2555  6   163   10  10    14  1
3   1297  7   81    11  5     15  0
=== ===== === ===== === ===== === =====

Magnitude key and weight
~~~~~~~~~~~~~~~~~~~~~~~~

The key packs the normalized magnitude and the shift into one 16-bit number
that grows with ``|P|``, so that two phasors of equal angle but 2^10 apart
in size get different weights. With ``b`` the bit position of M's leading 1
(12, 13 or 14):

.. code-block:: text

   E   = sh + b + 2                       (6 bits, 2 to 37)
   f   = (M >> (b - 10)) mod 1024         (the 10 bits below the leading 1)
   key = E * 1024 + f

The key stands for ``(1 + f/1024) * 2^(E - 2)``, which is 1.6468 times
``|P|``. The CORDIC gain is therefore inside the threshold units, and
software scales its thresholds by it. A zero phasor has key 0.

The weight is 0 for a zero phasor. Otherwise it is the number of the three
thresholds (registers ``THRESHOLD_A`` and ``THRESHOLD_B``) that the key
reaches (key at least the threshold), 0 to 3. The order of the thresholds
does not matter.

Note that the key grows as the combined CIR builds up over the packet. A
first threshold set above the keys of the early segments keeps their
weight at 0, so the loop never starts, and under drift every later segment
stays at weight 0 too. Software places the first threshold below the key
of the second segment.

Loop
~~~~

The loop state is a phase ``phi`` (24-bit, a fraction of a turn, modulo
2^24) and a drift ``omega`` (24-bit two's complement, a fraction of a turn
per segment). Both are 0 at packet sync. For each segment:

.. code-block:: text

   pred  = (phi + omega) mod 2^24
   e     = (theta * 256 - pred) wrapped to 24-bit two's complement
           (e = 0 when the weight is 0)
   phi   = (pred + (e >>> k1)) mod 2^24
   omega = (omega + (e >>> k2)) wrapped to 24-bit two's complement
   rho   = phi >> 8                       (rotation phase, 16 bits)

k1 and k2 are the register ``LOOP`` fields sampled at packet sync. A segment
of weight 0 leaves the loop to advance on its drift alone. The first segment
of a packet is a zero phasor, so it gets ``rho = 0``.

Rotation CORDIC
~~~~~~~~~~~~~~~

Cosine and sine of rho, as 10-bit two's complement in -511 to 511 with 511
standing for 1 - 2^-9:

1. If bits 15 and 14 of rho differ, ``flip = 1`` and ``z = rho xor 0x8000``,
   else ``flip = 0`` and ``z = rho``. z is read as signed, -0x4000 to 0x3FFF.
2. ``x = 19860`` (511 * 64 / 1.6467603, rounded), ``y = 0``.
3. For i = 0 to 15:

   - if ``z >= 0``: ``x, y, z = x - (y >>> i), y + (x >>> i), z - a[i]``
   - else: ``x, y, z = x + (y >>> i), y - (x >>> i), z + a[i]``

4. ``cos = rne(x, 6)``, ``sin = rne(y, 6)``, each clamped to -511 to 511,
   and both negated when flip is 1. They lie within 0.66 LSB of
   ``511 cos(2 pi rho / 65536)`` and ``511 sin(...)`` over every rho.

``rne(v, s)`` divides v by 2^s and rounds to nearest with ties to even.

Pass 2: rotate and combine
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Ri = Xi*cos + Xq*sin          Rq = Xq*cos - Xi*sin       (23-bit)
   C'i = sat16(Ci + rne(Ri, 9))  C'q = sat16(Cq + rne(Rq, 9))

sat16 clamps to -32768 and 32767. The pass writes C' to the other copy of
the combined CIR, or to the result slot for the packet's last segment, and
writes X with the segment's angle, key, weight and rho to the segment SRAM.

Pass 2 also keeps the packet's full-scale flag, which the frame reports in
header bit 4. The flag is cleared when a packet sync is accepted. It is set
by any pass-2 write of the packet in which ``C'i`` or ``C'q`` of a tap is
32767 or -32768 (0x7FFF or 0x8000), whether or not it is the last
segment's write to the result slot. The flag follows the value written and
not the clipping, so a sum that lands on exactly 32767 sets it just as one
that sat16 clips does. Once set, it stays set for the rest of the packet,
even when a later segment brings the tap back below full scale. The
integrity pass never sets it, whatever the halves of its result words hold.
In release 1.0 there is no flag and header bit 4 reads 0.

A first segment never sets the flag, because its ``C`` is 0 and the rounded
term ``rne(Ri, 9)`` is at most 2,892 in size over every rho. A tap needs at
least 12 segments to reach full scale, and 17 while rho stays 0, where the
term is at most 2,044 in size.

Integrity pass
--------------

After the update of the packet's last segment, the integrity pass takes each
stored segment s = 0 to S-1 in turn. It reads ``X_s`` from the segment SRAM
and the final combined CIR from the result slot, forms
``Q = sum X_s[k] * conj(C[k])`` as in pass 1, and runs the vectoring CORDIC
on it. The segment's result word holds the key of Q in bits 31 to 16 and
the phase residual ``(angle(Q) - rho_s) mod 2^16`` in bits 15 to 0, where
``rho_s`` is the rotation phase stored with the segment. A segment that was
rotated by its true phase has a residual near 0. A zero Q gives key 0 and
residual ``-rho_s``.

Schedule
--------

Cycle 0 is the cycle in which the accumulators take a segment's last sample.
The bound is the cycle of the last write of the new combined CIR, at most
128. The tracking unit is built for this schedule at LAGS = 64:

=================================================== ====== =======
Step                                                Cycles Ends at
=================================================== ====== =======
dump                                                1      1
pass 1: 32 reads, SRAM and multiplier pipeline      32 + 4 37
normalize (count, then shift)                       2      39
vectoring CORDIC, one iteration a cycle             16     55
key, weight, phase error and loop                   2      57
rotation CORDIC and rounding                        16 + 1 74
pass 2: 32 reads, multiply, round, saturate, write  32 + 3 109
=================================================== ====== =======

In general the last write comes at cycle LAGS + 45. That leaves 19 cycles
against the bound, and the next segment's dump comes at cycle 129 at the
earliest, after pass 2 has read the dump bank for the last time. Using the
vectoring datapath for the rotation as well costs 17 cycles against a table,
and saves the table's area.

The tracking unit keeps the latency of each update, counted from cycle 0 to
the cycle in which the last pass-2 write is presented to the SRAM, in
register ``LATENCY``. The testbench prints the largest value of its
sustained run as ``FIGURE segment_update_cycles N``.

The integrity pass takes exactly ``LAGS/2 + 25`` cycles a segment. Segment
j's result is written ``LAGS + 175 + (j + 1)(LAGS/2 + 25)`` cycles after the
last accepted segment sync, counted at the pins, and a packet sync on the
pins in cycle t that stops the pass counts the results written up to cycle
t + 1. For 64 segments at LAGS = 64 the last result is written 3,887 cycles
after that segment sync.

Packet control
--------------

``che_control`` follows the packet through four states:

============ ==================================================================
State        Meaning
============ ==================================================================
idle         no packet; segment syncs are ignored and not counted
collect      segments are accepted until S have been accepted and their
             updates are done
integrity    the integrity pass runs
bist         ``bist_en`` owns the SRAMs
============ ==================================================================

A packet sync is accepted when ``CONTROL.enable`` is 1 and the state is not
bist. It samples S, the thresholds and the loop gains, clears the window
and the loop, takes the next packet number, and enters collect. In collect
it first drops the packet in progress (a dropped packet, counted), and in
integrity it stops the pass and releases its frame as incomplete. In both
cases tracking and integrity stop at once, so the old packet's state never
reaches the new one.

In collect a segment sync is accepted when no segment is running, fewer
than S segments have been accepted, and the cycle is a slot. Otherwise it is
ignored and counted, under excess segments when S have been accepted and
under ignored segment syncs else. In integrity every segment sync counts as
an excess segment. An accepted packet sync ends a running segment at once,
with no capture, so that a segment sync in the same cycle starts the new
packet's first segment. A packet sync and a segment sync in one
cycle start the packet and its first segment.

Once the update of segment S-1 has written its last word, the state moves
to integrity. When the pass finishes, or a packet sync stops it, the frame
is released to the readout and the state returns to idle (or collect for
the stopping sync).

``bist_en`` (registered, q1) moves every state to bist at once, and a
packet sync in that cycle is not accepted. Tracking, integrity and the
readout stop, and both result slots are discarded. When ``bist_en`` falls
the state returns to idle once q4 is 0, three cycles after q1, when the
SRAMs' BIST enable has changed back.

Syncs are decoded from the ``west_`` pins one cycle ahead of the
pass-through registers, so a packet sync on the pins in cycle t is accepted
on the enable of cycle t. A segment sync on the ``west_`` pins in cycle t is
judged against the state of cycle t + 1. In the bist state it is ignored
and not counted. Counted at the ``west_`` pins from the packet's last
accepted segment sync, a packet sync up to LAGS + 172 cycles later drops
the packet, and one from LAGS + 173 cycles on stops its integrity pass.

Memories
--------

Segment SRAMs
~~~~~~~~~~~~~

Four RM_IHPSG13_1P_512x64_c2_bm_bist hold up to 64 segments. Segment s is in
``u_segment_mem[s / 16]`` at addresses ``32 * (s mod 16) + i``, i = 0 to
LAGS/2 - 1:

========= ======================================
Bits      Contents of word i
========= ======================================
11:0      Xi[2i]
23:12     Xq[2i]
35:24     Xi[2i+1]
47:36     Xq[2i+1]
63:48     word 0: angle theta; word 1: key;
          word 2: weight in bits 49:48;
          word 3: rho; other words: 0
========= ======================================

Pass 2 writes a segment, and the integrity pass reads it. The segment SRAMs
have no other functional user.

Combined SRAMs
~~~~~~~~~~~~~~

Two RM_IHPSG13_2P_256x32_c2_bm_bist hold the even taps (``u_combined_mem[0]``)
and the odd taps (``u_combined_mem[1]``), each word ``{Cq, Ci}`` with Ci in
bits 15 to 0. Tap 2i or 2i+1 is at word i of its region.

============ ======================================================
Addresses    Region
============ ======================================================
0 to 31      copy A of the combined CIR
32 to 63     copy B
64 to 95     result slot 0, final combined CIR
96 to 127    result slot 0, integrity results: segment 2j (even
             SRAM) or 2j+1 (odd SRAM) at word 96 + j
128 to 159   result slot 1, final combined CIR
160 to 191   result slot 1, integrity results
192 to 255   unused
============ ======================================================

Segment s (not the last) writes copy A for even s and copy B for odd s, and
reads the other one (or zeros for s = 0). The last segment of the packet
writes the final CIR straight into the packet's result slot.

Port A only reads, for pass 1, pass 2 and the integrity pass. Port B writes
for pass 2 and the integrity pass, and reads for the readout in every cycle
that has no write. A cycle never has a port A read and a port B write on
one address, because pass 2 reads one region and writes another, the
integrity pass reads a slot's CIR words and writes its result words, and
the readout reads only a slot that is ready, which nobody writes.

Result slots
~~~~~~~~~~~~

Each slot is empty, filling, ready or streaming. A packet claims a slot when
the update of its last segment starts: an empty slot if there is one (slot 0
first), else a ready one, whose frame is then lost and counted, and the
overrun bit is set in the next frame header. Both slots are ready at once
only in the cycle before the readout starts one of them, and which of the
two is then replaced is free. A streaming slot is never claimed. The
claimed slot is filling until its frame is released, then ready. The
readout streams ready slots oldest first. A slot streams from the start of
its frame until the frame's last word has moved at the port. A dropped or
aborted packet returns its filling slot to empty.

A slot also holds the full-scale flag of its frame. The frame takes the
packet's flag when it is released, after pass 2 of every segment has run.
That holds for a frame released by a stopping packet sync too, whatever the
number N of segments checked, and the sync clears the flag only for its own
new packet. Nothing changes a frame's flag after that, so each frame carries
the flag of its own packet however long it waits. A packet that replaces a
ready frame brings its own flag into the slot. A dropped or aborted packet
releases no frame, so its flag never reaches the readout.

Wrappers
~~~~~~~~

``che_sram_segment`` and ``che_sram_combined`` tie ``A_DLY`` and ``B_DLY``
to 1 and register every DOUT bit in a flop right at the pin, with no logic
between them, because the clock-to-output is 6.5 ns (1P) and 5.3 ns (2P) at
the slow corner. A read presented in cycle t is in the read register in
cycle t + 2. Every memory enable (functional and BIST) is forced to 0 while
``test_mode`` is 1 and in the quiet window around a BIST enable change.

Accesses
~~~~~~~~

An access is a cycle in which a port has MEN (functional) or BIST_MEN (BIST)
at 1 on its SRAM pins. Every port keeps these rules:

- A functional access is a read or a write, never a write-through, and REN
  and WEN stay 0 in cycles without MEN. Port A of a combined SRAM never
  writes. Functional writes have every mask bit at 1.
- Functional accesses happen only while the SRAM's BIST_EN is 0 and BIST
  accesses only while it is 1, so the two never share a cycle.
- No access is made in the last cycle before BIST_EN changes at the SRAM, in
  the first cycle with the new value, or in the cycle after that. The
  datasheet asks for the first two.
- A BIST access is the request that the BIST pins carried one cycle earlier,
  with its address, data and mask unchanged. A request is performed when
  ``bist_en`` was 1 in its own cycle and in the three before it.
- Port A reads only copies A and B and the result slots' CIR words (0 to 95
  and 128 to 159). Port B reads only the result slots (64 to 191) and writes
  only below 192.
- An accepted packet sync that is on the ``west_`` pins in cycle t stops
  tracking and integrity in cycle t + 1, the last cycle in which either
  presents an access. From t + 2 to t + 128 only the readout's reads follow.
  A rise of ``bist_en`` in cycle t ends them from cycle t + 1.

Each step below reads or writes one word a cycle, from word 0 of its region
upwards with no gap, so every pass is a run of exactly LAGS/2 accesses on
each port that it uses. Only a stopping packet sync, a rise of ``bist_en`` or
a compute reset cuts a run short.

=================== ==================== ==================== =====================
Step                Segment SRAM of s    Each combined SRAM,  Each combined SRAM,
                                         port A               port B
=================== ==================== ==================== =====================
update of s = 0     LAGS/2 writes to its none                 LAGS/2 writes to copy
                    place                                     A, or to the result
                                                              slot's CIR if s is
                                                              the last segment
update of s > 0     LAGS/2 writes to its LAGS/2 reads of the  LAGS/2 writes to its
                    place                other copy in pass   own copy, or to the
                                         1 and LAGS/2 more in result slot's CIR if
                                         pass 2               s is the last segment
integrity pass, s   LAGS/2 reads of its  LAGS/2 reads of the  one write of its
                    place                slot's CIR           result word, on
                                                              combined SRAM s mod
                                                              2 only
readout, N results  none                 none                 one read of each of
                                                              the slot's LAGS/2 CIR
                                                              words, and of the
                                                              result words (N/2
                                                              rounded up on
                                                              ``[0]``, down on
                                                              ``[1]``)
=================== ==================== ==================== =====================

Segment 0 reads no combined SRAM at all, since its ``C`` is 0. A pass that a
packet sync stops after N results has read segments 0 to N - 1 once each,
and segment N at most in part, from its word 0.

As an example, a whole packet of S = 32 at LAGS = 64 gives each combined SRAM
31 x 64 = 1,984 tracking reads and 32 x 32 = 1,024 integrity reads on port A,
and 32 x 32 = 1,024 tracking writes and 16 result writes on port B. Its frame
then costs 32 + 16 reads on port B of each.

BIST
----

``bist_en`` and the other BIST inputs are registered at the pins (q1). The
SRAMs' ``*_BIST_EN`` inputs are driven from a second register (q2). Further
registers q3 and q4 follow, and every SRAM enable is held at 0 while q1 to
q4 are not all equal, so that a pulse of ``bist_en`` shorter than three
cycles is covered too. Counting from the cycle t in which ``bist_en`` changes at the pin,
the SRAMs' BIST enable changes at the edge at the end of cycle t + 2, and
the enables are 0 in cycles t + 1 to t + 3, that is from one cycle before
the change to one cycle after it, as the SRAM datasheet requires.

Through ``che_bist`` a BIST access goes to the selected SRAM's BIST inputs
in cycle t + 1, its read data is on DOUT in t + 2 and in the wrapper's read
register in t + 3, and the selected word is registered at the ``bist_rdata``
port at the end of t + 3, so that it shows in cycle t + 4. The other SRAMs
get ``*_BIST_MEN`` at 0. The port register keeps the read registers, which
stand in the SRAM channels up to 1.3 mm from the BIST pins, off the 4.0 ns
output budget.

Registers and the handshake
---------------------------

The register file sits on ``clk``. The ``reg_clk`` side holds the request
flop, the read data flops and ``cfg_ack``. Everything between the domains
crosses through ``che_sync`` (two flops). The ``reg_clk`` side copies the
write bit, address and write data into its own flops as it raises the
request and holds them until the access is done, and the compute side takes
that copy into ``clk`` flops in the cycle after the synchronized request
rises, then performs the access one cycle later. The compute side holds the
read data stable while its acknowledge is up. Both buses therefore cross
from flop to flop without synchronizers, each qualified by a synchronizer
of its own domain.

The ``reg_clk`` side runs this sequence:

============ ============================================================
State        Action
============ ============================================================
idle         ``cfg_ack`` 0; on ``cfg_req`` with no compute reset seen,
             raise the crossing request and go to wait
wait         on a compute reset seen, lower the request and go to retry;
             on the synchronized acknowledge, capture the read data,
             raise ``cfg_ack`` and go to done
retry        request low; once no compute reset is seen and the
             synchronized acknowledge is low, raise the request and go to
             wait
done         ``cfg_ack`` 1; when ``cfg_req`` falls, lower the request and
             go to drain
drain        ``cfg_ack`` 1 until the synchronized acknowledge is low, then
             ``cfg_ack`` 0 and idle (after ``reg_rst_n``, drain starts
             with ``cfg_ack`` at 0)
============ ============================================================

The compute side performs an access when the synchronized request rises,
raises its acknowledge with the read data held, and lowers it when the
request falls. It serves only a rise that it has seen since its own reset
ended. Once the compute side has performed a write, the access is done,
and a compute reset that lands while its acknowledge is still crossing
returns the register to its reset value like any later reset would.

Resets
~~~~~~

============== ===============================================================
Reset alone    What happens
============== ===============================================================
``rst_n``      Every compute flop but the pass-through returns to its reset
               value: configuration, packet, loop, full-scale flag, slots
               and counts. enable is 0, so packet syncs are ignored until
               software enables the copy again. A frame in progress ends
               without ``readout_last``. An access whose ``cfg_ack`` has not
               risen is retried and performed once after the reset; one
               whose ``cfg_ack`` has risen completes normally.
``reg_rst_n``  The ``reg_clk`` side returns to drain with ``cfg_ack`` at 0, so
               it waits until its synchronizers have refilled (two
               ``reg_clk`` edges) and the compute side's acknowledge is seen
               low before it takes a new request. The host is reset with it, so an access in
               flight is abandoned; a write may or may not have been
               performed. The compute side, its configuration and its
               packet are untouched.
============== ===============================================================

The compute side keeps a reset flag that is set by ``rst_n`` and crosses to
``reg_clk`` as its inverse (``reset_done``, so that every synchronizer
resets to 0). It stays set until the ``reg_clk`` side has seen it with its
request low and has answered through a second ``che_sync`` with an echo
that toggles on every ``reg_clk`` edge that sees the flag. The flag clears
on the fourth change of the echo. A level echo would not do, because one
left over from an earlier compute reset could clear the flag of a second
reset that the ``reg_clk`` side had not seen yet, and the access would then
be served and retried. A reset pulse shorter than a ``reg_clk`` cycle is
never missed. While the flag is set the compute side serves no request.
Because the request is lowered before the echo starts, the compute side sees
a fresh rise for the retried access and never serves an old one twice. A
request that was already high when the compute reset ended shows as a rise
while the flag is still set, so it is skipped.

An access that the compute side performed before a compute reset can still
have its acknowledge in the synchronizer, so ``cfg_ack`` may rise for it
while that reset is in progress. ``cfg_ack`` never rises for an access that
was not performed.

Each domain's reset is asserted asynchronously and released through
``che_reset_sync`` in its own domain, which is bypassed while ``test_mode``
is 1.

Readout
-------

``che_readout`` reads a ready slot through port B of both combined SRAMs and
keeps a small prefetch buffer, so that a port B write only delays it. The
frame words are the header, ``LAGS`` taps in order k = 0, 1, ... (even taps
from ``u_combined_mem[0]``, odd from ``[1]``), and the N integrity results in
segment order. The output register holds the offered word until it moves.
How a frame ends when ``bist_en`` rises during it is given in the interface
description (section Requests that meet).

The word that BIST leaves on offer and the aborted word after it belong to
the discarded frame. The readout marks them, so that taking them ends no
frame. A frame that starts after BIST, while such a word still waits at the
port, streams from its slot as usual, and its slot is freed only by its own
last word. The header takes the overrun flag when its frame starts, but the
flag is cleared only when that header enters the output register. A frame
that BIST discards before its header is offered therefore leaves the flag
set for the next header. Releases 1.0 and 1.1 follow neither rule.

Clocks and modes
----------------

============ ======================== ======== ==================================
Clock        func                     shift    Domain
============ ======================== ======== ==================================
``clk``      8.012 ns (124.8 MHz)     20 ns    everything but the register port
``reg_clk``  26.041 ns (38.4 MHz),    20 ns    register port handshake
             asynchronous
============ ======================== ======== ==================================

Setup uncertainty is 0.24 ns and hold uncertainty 0.05 ns for both clocks in
both modes. Timing is signed off at the slow corner (1.08 V, 125 C) and the
fast corner (1.32 V, -40 C) with 5% on-chip variation early and late.

In func, ``test_mode`` and ``scan_en`` are 0. In shift both are 1, both
clocks run at 20 ns, the clock gates are forced on and the reset
synchronizers are bypassed. There are seven scan chains on ``clk`` and one on
``reg_clk``, stitched by location after the first placement. No chain ends on
a synchronizer's first stage.

Port budgets count from the mean clock arrival at the registers, because
the chip balances the four copies:

============================ ========================= =====================
Ports                        Budget                    Clock
============================ ========================= =====================
``sample_*``                 input 3.6 ns              clk
``readout_*``                output 3.2 ns             clk
``cfg_*``                    input and output 40% of   reg_clk
                             26.041 ns (10.42 ns)
``bist_*``                   input and output 4.0 ns   clk
``west_*``, ``east_*``       input and output 4.0 ns   clk
``scan_in``, ``scan_out``    input and output 10 ns    clk, reg_clk (shift)
============================ ========================= =====================

The BIST budget is half the period, because a tester drives it at the chip's
edge. ``rst_n``, ``reg_rst_n``, ``test_mode`` and ``scan_en`` are
asynchronous or static in func. The resets keep a bound of one period into
their synchronizers' asynchronous pins.

Clock gates
~~~~~~~~~~~

Every clock gate is ``che_clock_gate``, a wrapper around the kit's
sg13g2_slgcp_1 with its scan enable on ``scan_en``. The dump bank, each half
of each group of eight lags, the CORDIC and loop registers, the register
file and the readout buffer are gated.

Clock gating
~~~~~~~~~~~~

Release 1.2 is the function of release 1.1 with its idle register banks
behind clock gates. It adds 22 gates to the 55 of release 1.1. A bank gets a
gate of its own when it has at least eight flops and its enable is a flop or
a few gates. Each gate is open at every edge at which the 1.1 register could
change, so a closed gate drops only edges that would load the value already
held. Where 1.1 loaded the bank on the same condition, the gate replaces its
load-enable mux. The BIST access registers are the one exception, and the
table gives the reason. In the gate names, m numbers the SRAM, s the result
slot and f the field. Reset is the compute reset.

=================================== ======================== ====== ============================== ======================================
Gate                                Bank                     Flops  Open when                      Why the bank holds while closed
=================================== ======================== ====== ============================== ======================================
``u_segment_mem[m].u_read_gate``    ``read_data``            4 x 64 the cycle after a read of that DOUT changes only at an edge that
                                                                    SRAM, functional or BIST       reads, so 1.1 took the same word again
                                                                    (``read_taken``)               on every other edge
``u_combined_mem[m].u_a_read_gate`` ``a_read_data``          2 x 32 the cycle after a port A read  as for ``read_data``
                                                                    (``a_read_taken``)
``u_combined_mem[m].u_b_read_gate`` ``b_read_data``          2 x 32 the cycle after a port B read  as for ``read_data``
                                                                    (``b_read_taken``)
``u_dump.u_pair_gate``              ``dump_data``            48     the cycle after the pair       its read mux changes only after those
                                                                    number or the bank was loaded  loads, and in reset, which clears the
                                                                    (``pair_loaded``,              pair number without an edge. 1.1
                                                                    ``captured``), and in reset    loaded it on every edge
``u_bist.u_port_gate``              ``sram_bist_addr``,      151    ``bist_en``, or BIST active    1.1 loaded them on every edge. The
                                    ``sram_bist_wdata``,            (any of ``q1`` to ``q4``)      SRAMs take them only while their BIST
                                    ``sram_bist_mask``,                                            enable (``q2``) is 1, and the select
                                    ``select1``,                                                   steers only BIST reads, which return
                                    ``select2``, ``source``                                        inside the open window. While BIST is
                                                                                                   off they keep their last value, where
                                                                                                   1.1 followed the pins
``u_bist.u_rdata_gate``             ``bist_rdata``           64     read stage 3 (``read3``), and  1.1 loaded it on ``read3`` only
                                                                    in reset
``u_control.u_packet_gate``         ``packet_number``,       72     an accepted packet sync        1.1 loaded them on ``packet_accept``
                                    ``next_packet``, ``k1``,        (``packet_accept``), and in    only
                                    ``k2``, ``threshold1``          reset
                                    to ``threshold3``
``u_tracking.u_segment_gate``       ``segment_index``,       8      the start of a segment update  1.1 loaded them on ``segment_start``
                                    ``segment_final``,              (``segment_start``), and in    only
                                    ``segment_slot``                reset
``u_readout.g_slot[s].u_gate``      the slot's packet        2 x 23 a frame released into that     1.1 wrote a slot only when a frame was
                                    number, segment count,          slot                           released into it
                                    checked count and
                                    full-scale flag
``u_registers.u_held_gate``         ``held_write``,          41     port idle, ``cfg_req`` high    1.1 copied the host's bus on the same
                                    ``held_addr``,                  and no compute reset seen      condition
                                    ``held_wdata``
                                    (``reg_clk``)
``u_registers.u_rdata_gate``        ``cfg_rdata``            32     port waiting, synchronized     1.1 took the read data on the same
                                    (``reg_clk``)                   acknowledge seen and no        condition
                                                                    compute reset seen
``u_registers.g_count[f].u_gate``   field f of ``COUNTS``    4 x 8  a write that clears the field, 1.1 changed a field only then
                                                                    or its event while the field
                                                                    is below 0xFF, and in reset
``u_registers.u_latency_gate``      ``latency_longest``,     16     a write to ``LATENCY`` or the  1.1 changed them only then, and its
                                    ``latency_last``                end of a segment update        conditions stay inside the block
                                                                    (``segment_done``), and in
                                                                    reset
=================================== ======================== ====== ============================== ======================================

Together the new gates hold 894 flops. The gates of banks with a reset also
open while it is asserted. So does the gate of ``dump_data``, which has no
reset, so that the register follows the pair number, which the reset clears
without a clock edge. Ten new flops on the free-running clock register the
strobes that open the read and pair gates.

The SRAM read registers take DOUT with nothing on their D pins, as in 1.1.
Their gates open on the read strobe as the macro sees it after its BIST
select, port by port. With the SRAM's BIST enable at 1 the strobe is that
port's BIST_MEN and BIST_REN, and otherwise its functional MEN and REN, both
after the forcing by ``test_mode`` and the quiet window. A flop registers the
strobe and opens the gate for the edge at which the word is on DOUT, so a
read presented in cycle t is still in the read register in cycle t + 2.
BIST runs with ``test_mode`` at 0, so the scan force never opens these
gates for it. A strobe taken from functional reads alone would leave the
last functional word in the register, and ``bist_rdata`` would return it.

In ``che_bist`` the control flops stay on the free-running clock: the
stages ``q1`` to ``q4``, ``bist_start``, ``sram_quiet``, the SRAM enables
(``sram_bist_men``, ``sram_bist_wen``, ``sram_bist_ren``) and the read
stages ``read2`` and ``read3``. They start and end BIST, and a gate opened
by any of them would stop the flops that open it. The address, data, mask
and select flops are gated by ``bist_en`` or BIST active, and the read data
by its read stage.

Every new gate has its scan enable on ``scan_en`` and is forced on in
shift, as the gates of 1.1 are.

The input stage's delay line (``u_input.delay_line``, 144 flops) stays on
the free-running clock, although the row position leaves some of its stages
unused. A stopped stage would hold old samples. A copy moved from position
0 to position 2, for example, would take those in its first cycles at the
new position, where 1.1 takes the samples of the cycles just before. Gating
these stages therefore needs a rule of its own here and a test.

Release 1.2 differs from release 1.1 in no port, register or ID, and
without BIST its frames are those of 1.1, bit for bit and cycle for cycle.
After ``bist_en`` has risen, 1.2 follows the two readout rules of section
Readout and 1.1 does not. In 1.1 the word left on offer ended the next
frame when the receiver took it, so frames merged and a packet could write
the slot being read, and a frame discarded before its header was offered
took the overrun bit with it. ``ID`` stays 0x43484502. The hand-off checksums and the chip's own revision register tell
the two releases apart.

Floorplan
---------

The outline is a rectangle 1.25 times as tall as wide, sized for 54%
utilization at the floorplan stage (standard cells with scan flops, plus the
SRAMs, over the core area).

The SRAMs take 0.79 mm2: four 1P macros of 784.48 by 191.34 um (0.150 mm2
each) and two 2P macros of 702.83 by 136.97 um (0.096 mm2 each). The plan
estimated 0.66 mm2 of cells, which gives a core of about 1,470 by 1,835 um.
The first synthesis replaces that estimate, and the floorplan script
derives the outline from the synthesized cell area. The outline is fixed at
RTL freeze.

.. code-block:: text

                           north
   +-------------------------------------------------------------+
   |          | segment_mem[3]  R0, pins S        |             |
   | west     | ---- channel S2 ----              | east        |
   | strip    | segment_mem[2]  MX, pins N        | strip       |
   |          | segment_mem[1]  R0, pins S        |             |
   |          | ---- channel S1 ----              |             |
   |          | segment_mem[0]  MX, pins N        |             |
   |          | combined_mem[1] R0, pins S        |             |
   |          | ---- channel T ----               |             |
   |          | combined_mem[0] MX, pins N        |             |
   | W pins    correlator, dump bank, input stage, readout   E pins|
   +-------------------------------------------------------------+
     south: BIST | cfg | scan | clk rst_n | samples | readout

The SRAMs stand in one column in the north, centred and never turned by 90
degrees, because their signal pins are on Metal2 along one long edge. They
face in pairs across three channels of 70 um, which hold the read
registers at DOUT and the last stage of the write pipeline. A halo of 10 um
keeps other logic off the macros' sides. The column is 1,289 um tall (four
1P and two 2P heights, three channels and two back-to-back halos of 20 um).
With the core 1,470 um wide and the macros 784 um, each strip is about
333 um wide. The south band below the column, about 530 um tall at the
plan's outline, holds the correlator, the dump bank, the input stage and
the readout, beside the sample pins. Tracking and integrity sit beside the
combined SRAMs and in channel T, and the BIST port, register file and
segment pipelines beside the segment SRAMs.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
that also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps, which
are the macro's supply pins. The Metal1 rails and Metal5 straps reach the
west and east edges at identical offsets, so abutted copies join their
grids. TopMetal2 belongs to the chip.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge. Insertion delay is at most
2.7 ns at the slow corner to every sink, SRAM clock pins included, and skew
at most 0.6 ns. The SRAM clock pins are taken off the trunk early, by no
more than the skew limit allows once the leaf spread is counted. Hold into
the SRAM inputs that the early clock does not cover is mended with delay
cells in the channels. ``reg_clk`` has its own small tree by the register
port pins.

Power
~~~~~

The IR-drop limit of 3% per rail is shared: 2.5% inside the macro and 0.5%
in the row. The macro is analysed fed at the points where the chip's
TopMetal2 straps cross its TopMetal1 pins, at the pitch given in the
integration notes.

Row timing
~~~~~~~~~~

The Liberty views of ``sts_che`` are written at the slow, typical and fast
corners, one corner per session, from constraints without driving cells and
with the 5% derates in force, so that each view carries the on-chip
variation of the copy's own clock insertion. The row adds no further derate
to the copies for setup. A view's clock-to-output arc is one table, which
holds the late value, so for hold the row derates the copies' delay arcs
(not their setup and hold checks) by the early-to-late ratio 0.95/1.05.
Without it the view would launch a seam path 135 to 270 ps later than flat
timing does. The row is timed once from the views and once flat from the
extracted netlists with the same derates, and the two must agree within
50 ps on every path across a seam at every corner.
