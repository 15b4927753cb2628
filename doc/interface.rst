REMBANG-MPS interface
=====================

REMBANG-MPS searches the uplink of up to 64 users over four antennas, keeps up
to four fingers per user and tracks them with an early-late loop. The
controller sends configuration, user contexts and search commands on one
32-bit stream, and the block answers on one 64-bit report stream to the rake.
This document gives everything that can be seen at the ports of ``mps_top``
and of the hardened slice ``mps_slice``. All figures assume ``HYP_PER_PASS``
= H (see the plan for its value) unless a number is given.

Top-level ports
---------------

=================== ===== ===== ============ ==========================================
port                dir   width clock        use
=================== ===== ===== ============ ==========================================
``clk_core``        in    1                  core clock, 115.2 MHz
``clk_sample``      in    1                  sample clock, 30.72 MHz, asynchronous
``rst_core_n``      in    1     async        core-domain reset, active low
``rst_sample_n``    in    1     async        sample-domain reset, active low
``smp_valid``       in    4     clk_sample   one half-chip sample for antenna a in bit a
``smp_i``           in    32    clk_sample   I of antenna a in bits 8a+7..8a, signed
``smp_q``           in    32    clk_sample   Q of antenna a in bits 8a+7..8a, signed
``cmd_valid``       in    1     clk_core     command word valid
``cmd_data``        in    32    clk_core     command word
``cmd_ready``       out   1     clk_core     command word accepted when high with valid
``rpt_valid``       out   1     clk_core     report valid
``rpt_data``        out   64    clk_core     report
``rpt_ready``       in    1     clk_core     report accepted when high with valid
``test_mode``       in    1     static       scan test; bypasses reset synchronizers
``scan_en``         in    1     shift        scan shift enable
``scan_in``         in    20    shift        chain inputs
``scan_out``        out   20    shift        chain outputs
=================== ===== ===== ============ ==========================================

Scan chains 4a to 4a+2 are the ``clk_core`` chains of slice a and 4a+3 its
``clk_sample`` chain. Chains 16 to 18 are the top's ``clk_core`` chains and
19 its ``clk_sample`` chain. In the RTL the chain outputs are tied low; the
flow stitches the chains.

Both streams are valid/ready. A word moves in a cycle where valid and ready
are both high. The sender never waits for ready before raising valid and
holds the word while valid is high and ready is low. ``cmd_ready``,
``rpt_valid`` and ``rpt_data`` come straight from registers.

Samples
-------

Each antenna delivers 8-bit signed I and Q at two samples per chip, with
``smp_valid`` high for each sample. Valid may be high in any ``clk_sample``
cycle (at most one sample per cycle). The first valid sample after a sample
reset is the first half of chip 0. Two consecutive samples form a chip word:

========= =====================================
bits      content
========= =====================================
7..0      I of the first sample (half 0)
15..8     Q of the first sample
23..16    I of the second sample (half 1)
31..24    Q of the second sample
========= =====================================

Chip n of the stream (counted from 0 after the sample reset) is stored at
buffer address n mod 1024. The chip count C is the number of chip words
written since the sample reset. Window starts are given modulo 16,384 chips
(14 bits), and every comparison between a chip number and C is made on the
14-bit difference read as a signed number.

Command packets
---------------

Bit 31 of every command word is the header flag. A header word starts a
packet and carries the opcode in bits 30..27. Payload words have bit 31 low
and carry data in bits 30..0.

====== ========== ============================================ ================
opcode name       header fields                                payload words
====== ========== ============================================ ================
1      CONFIG     register address in 7..0                     1: value
2      CONTEXT    user in 5..0                                 3: X, Y, window
3      SEARCH     user in 5..0                                 none
====== ========== ============================================ ================

A CONTEXT packet carries the x-sequence state in bits 24..0 of its first
payload word, the y-sequence state in bits 24..0 of the second and the window
start (stream chip, 14 bits) in bits 13..0 of the third. Other header and
payload bits are ignored.

A header with another opcode, a payload word where a header is expected, and
a header that arrives before the current packet's payload is complete are
command errors. The decoder drops the partial packet and every word up to
the next header, and sends one EVENT report with cause 2 for each dropped
packet or run of dropped words. A new header that cuts a packet short is
decoded as a new packet. After a core reset the decoder drops words until it
sees a header (these drops are not reported).

Configuration registers
-----------------------

======= ================== ===== ========= ===================================================
address name               bits  reset     meaning
======= ================== ===== ========= ===================================================
0x00    ``DET_THRESHOLD``  30..0 0         a combined bin is a peak candidate if it is above this
0x01    ``DLL_THRESHOLD``  3..0  4         loop accumulator bound for a finger move (0 acts as 1)
0x02    ``WAIT_TIMEOUT``   19..0 0x10000   cycles a slot may wait for its window
======= ================== ===== ========= ===================================================

A CONFIG write to another address is ignored. Value bits above the
register's bits are ignored. A register written while a
search runs takes effect for every later decision (the threshold for the next
peak selection to start, the DLL bound for the next tracking result).

User contexts
-------------

Each of the 64 users has a 64-bit context: the long-code generator state at
the window start and the window start. The controller must obey three rules:

1. The context's code state and window start belong to an even chip of the
   user's code frame, and to a DPCCH symbol boundary (a multiple of 256 chips
   into the frame). The code generator starts every slot as an even chip, and
   a dump must not straddle two pilot symbols.
2. Every search and tracking window (window start plus 655 chips) lies inside
   one 38,400-chip frame of the user's code, because the block has no frame
   timing and the long code restarts at each frame.
3. Every context of a user describes one timing: the code state written for
   window start W is the state of the code chip that a zero-delay path puts at
   stream chip W. Finger positions are delays in this timing and stay valid
   across context writes.

A context is valid from its CONTEXT packet until the next core reset or
sample-epoch change. A SEARCH for a user whose context is not valid when the
SEARCH packet is decoded is refused with a DONE report of status 4.

A SEARCH takes a copy of the user's context when its packet is decoded, so
context writes and searches take effect in packet order (a later CONTEXT for
the same user does not change a queued search).

A CONTEXT packet also permits one tracking slot for each of the user's four
finger entries (see Tracking). The permission is spent when the slot is
started, when the entry is found empty, or by a new assignment of the entry.

Search
------

A search covers 256 half-chip delay hypotheses h = 0 to 255 over the 512
chips k = 0 to 511 from the window start W. For each hypothesis the block
correlates the half-chip sample with index 2(W+k)+h against the user's long
scrambling code (3GPP TS 25.213, section 4.3.2.2), in two coherent dumps of
256 chips, and adds the two dump powers.

Code. The generator state is X[24:0] and Y[24:0], with X[n] = x(i+n) and
Y[n] = y(i+n) at code chip i. Per chip:

- z1 = X[0] xor Y[0]
- z2 = X[4] xor X[7] xor X[18] xor Y[4] xor Y[6] xor Y[17] (the sequence
  shifted by 16,777,232 chips)
- next X = {X[3] xor X[0], X[24:1]}, next Y = {Y[3] xor Y[2] xor Y[1] xor Y[0], Y[24:1]}

Bit value 0 means +1 and 1 means -1. With k the chip index from the window
start (even by rule 1), the code chip is C(k) = c1(k) (1 + j d(k)) with
c1 = z1(k) and d(k) = (-1)^k z2(2 floor(k/2)). The correlator uses the sign
bits a = z1(k) and b = z1(k) xor z2(2 floor(k/2)) xor (k mod 2).

Mixer. For a sample x = I + jQ the product with the conjugate code is
y_I = aI + bQ and y_Q = aQ - bI (with a and b as signs), 10 bits signed. The
DPCCH's channelization code is all ones and each dump is one pilot symbol, so
the pilot bit only flips a dump's sign, which the squarer removes. No pilot
sign is applied.

Dumps. acc = sum of y over 256 chips, 18 bits signed (at most 65,536 in
magnitude). Power P = acc_I^2 + acc_Q^2, 34 bits unsigned.

Slice bin. bin_a(h) = (P0 >> 3) + (P1 >> 3), 32 bits, where P0 and P1 are the
powers of dumps 0 (chips 0 to 255) and 1 (chips 256 to 511). The first dump's
power is shifted before it is stored because the profile word is 32 bits.

Combined bin. cbin(h) = (bin_0(h) + bin_1(h) + bin_2(h) + bin_3(h)) >> 2,
32 bits.

Passes. A search runs P = ceil(256 / H) passes. Pass p covers hypotheses
pH to pH+H-1 (those above 255 are discarded) and reads chips
a = W + pH/2 to a + 510 + H/2. Every pass of a search uses the same code
state.

Peak selection. Candidates are the bins with cbin above ``DET_THRESHOLD``.
The largest unmasked candidate is taken (ties go to the lower bin), bins
h-2 to h+2 are masked, and this repeats until 16 peaks are taken or no
candidate is left. Peak selection lasts the same number of cycles whatever
the data, so a search's DONE report follows its last pass by a fixed delay
when ``rpt_ready`` is high.

Assignment. Peak k = 0 to 3 becomes finger entry 4u+k with position 2h
(quarter chips), loop accumulator 0, valid. Entries 4u+k for k at or above
the number of peaks are made empty. Assignment cancels the entries' tracking
permissions.

Reports of a search, in order: one PEAK report per peak in selection order,
then one DONE report.

Search time. Searches start in packet order, and each pass takes exactly 512
cycles. When the next pass is ready (window present, resources free), it
starts in the cycle after the previous pass ends, so with searches queued
back to back and no tracking slots, DONE reports of successive searches
come exactly P x 512 cycles apart. The testbench measures search time as the
mean interval between successive DONE reports in such a run, and the number
of passes from the DONE report's pass field.

Tracking
--------

A finger entry holds valid, position q (10 bits, quarter chips of delay from
the user's timing, 0 to 1023) and a loop accumulator (5 bits signed). After a
CONTEXT write for user u, each valid entry of u gets one tracking slot over
the new window. Permitted entries are served in increasing entry order, from
the entry after the last one served (from entry 0 after a core reset),
wrapping at 255.

A tracking slot starts at half-chip tap s = floor(q/2) - 1 (s may be -1) and
correlates 256 chips from the window start. It reads chips a = W + floor(s/2)
to a + 257 and returns four complex dumps T0 to T3 at half-chip delays s to
s+3 on every antenna (18-bit I and Q, not squared).

Early and late points, per antenna:

- q even: E = T0, L = T2
- q odd: E = T0 + T1, L = T2 + T3

PE and PL are the sums over the four antennas of E_I^2 + E_Q^2 and
L_I^2 + L_Q^2. The loop adds +1 to the accumulator if PL > PE, -1 if PL < PE
and 0 if they are equal. If the accumulator then reaches or passes
+``DLL_THRESHOLD`` the finger moves one quarter chip later (q+1) and the
accumulator clears. If it reaches or passes -``DLL_THRESHOLD`` the finger
moves one quarter chip earlier (q-1) and the accumulator clears. A move
beyond 0 or 1023 is not made, and the accumulator still clears. Each slot
ends with one TRACK report. From release 1.2 on, the report of a slot whose
move was refused gives move 2 (blocked), with the position unchanged and the
accumulator 0. Release 1.1 reports move 0 in that case. Move 2 only appears
with status 0.

If the entry is assigned again while its slot is prefetched, running or in
the loop, the slot's result is dropped: the table is not written and the
TRACK report has status 5.

Scheduling
----------

The scheduler keeps one next slot. Passes of the oldest queued search have
priority, but after each pass one permitted tracking slot (if any) goes first.
A slot starts on all four slices in the same cycle once every slice reports
its window present. A slot whose window is not present waits; it is retired
with status 3 after ``WAIT_TIMEOUT`` cycles of waiting, and with status 1 as
soon as any slice reports its window lost.

A slice reports a slot's window (first chip a, span n chips: 510 + H/2 + 1 for
a pass, 258 for a tracking slot) as follows, with D = C - a on 14 bits signed:

- present: n <= D < 944
- lost: D >= 944 (the writer could reach chip a before the slot has read it)
- waiting: D < n, and while the sample domain is in reset

The guard of 80 chips below 1024 covers 600 core cycles at the highest sample
rate (one sample every ``clk_sample`` cycle) plus the synchronizer delay.

A search's first pass starts only when the slice profile half that it will
write has been read out. A tracking slot starts only when the loop is free
and the report queue has room for its result. When ``rpt_ready`` stays low,
reports wait, peak selection stops, the combined profile half stays busy, the
read-out of the next search waits, and no search or tracking slot starts
whose result could not be taken. No report is dropped.

Resets and sample epoch
-----------------------

Each reset is asserted asynchronously and released through a synchronizer
(two flip-flops on its own clock in the top, one more in each slice). The
minimum length of each reset is two cycles of its own clock.

Core reset alone (``rst_core_n``). Every core register clears: the command
decoder, the search queue, the scheduler, all context valid flags, the
tracking permissions, peak selection, the loop, the report queue (queued
reports are lost) and the sample epoch count (the next EVENT cause 1 reports
epoch 1). The finger table is made empty by a walk over its 256
entries in the first 256 cycles after the release, and a search cannot
assign fingers before it ends. ``cmd_ready`` and ``rpt_valid`` are low from
the assertion until three ``clk_core`` edges after the release. The sample
domain keeps writing, so the buffers and the chip count are unchanged.

Sample reset alone (``rst_sample_n``). The chip count clears and samples are
dropped until three ``clk_sample`` edges after the release; from the fourth
edge the first valid sample is half 0 of chip 0. The core side sees the
sample domain in reset, treats every window as waiting, and counts a new
sample epoch. On an epoch change the top sends one EVENT report (cause 1).
It then retires with a DONE report of status 2 every search whose profile
read-out has not begun, queued ones and one whose last pass has already
started alike, in search order. Such a search reports no peaks and assigns no
fingers. The top also invalidates every user context and cancels every
tracking permission. A tracking slot that has started and has not returned
its dumps reports status 2. A search whose profile read-out has begun (its
last pass has run and the first bin of its profile has reached the top)
completes normally, because its samples have all been read.

The block keeps one sample epoch count. A sample reset asserted within five
``clk_sample`` cycles of the previous release may count with it as one
epoch, and one asserted within five ``clk_core`` cycles of a core reset's
release may go uncounted.

Both resets together do both of the above; no report survives. Whether one
EVENT report (cause 1) follows the release is free.

Reports
-------

Bits 63..60 give the type. Unused bits are zero.

PEAK (type 1)

======= ======================================
bits    field
======= ======================================
59..54  user
53..50  peak index k (0 to 15)
47..40  bin h
31..0   combined bin value cbin(h)
======= ======================================

DONE (type 2)

======= ===========================================================================================
bits    field
======= ===========================================================================================
59..54  user
53..50  status
49..45  number of peaks (0 to 16)
44..41  passes started (a pass is started when the slices accept it, up to one pass before it runs)
15..0   search number (SEARCH packets decoded since the core reset, from 0)
======= ===========================================================================================

TRACK (type 3)

======= ===============================================================
bits    field
======= ===============================================================
59..54  user
53..52  finger (entry mod 4)
51..48  status
47..38  position after the update
37..33  loop accumulator after the update
32..31  move: 0 none, 1 later, 2 blocked (from release 1.2), 3 earlier
======= ===============================================================

EVENT (type 4)

======= ======================================
bits    field
======= ======================================
59..56  cause: 1 sample epoch change, 2 command error
55..52  sample epoch after the change (cause 1)
======= ======================================

Status codes: 0 done, 1 window lost, 2 samples lost (epoch change),
3 window wait time-out, 4 no valid context, 5 result dropped (finger
reassigned), 6 lockstep error (slice streams disagree). A search retired with
a non-zero status reports no peaks and assigns no fingers.

Where requests meet
-------------------

- Context write and queued search for one user: the search uses the context
  that was valid when its SEARCH packet was decoded.
- Context write and running tracking slot of one user: the slot keeps the
  context it started with; the write permits a new slot for every entry.
- Assignment and DLL update of one entry: the assignment wins, and the
  DLL result is dropped (status 5).
- Profile read-out and read-modify-write on the slice profile: the
  read-modify-write owns the port; read-out takes the cycles it leaves free
  and never delays it.
- Two reports ready in one cycle: the order between sources is free. The
  PEAK reports of a search always precede its DONE report, and TRACK reports
  of one entry keep the order of their slots. EVENT cause 2 and DONE status 4
  reports leave in packet order.
- A sample-port write and a buffer read of one address in one cycle: excluded
  by the window check (the guard of 80 chips).

Slice ports
-----------

The slice's ports are all on its south edge and registered inside the slice.
The top drives ``ctl_*`` from registers and takes ``res_*`` and ``sts_*`` into
registers.

===================== ===== ===== ===========================================================
port                  dir   width use
===================== ===== ===== ===========================================================
``clk_core``          in    1     core clock
``clk_sample``        in    1     sample clock
``rst_core_n``        in    1     synchronized core reset
``rst_sample_n``      in    1     synchronized sample reset
``test_mode``         in    1     scan test
``scan_en``           in    1     scan shift enable
``scan_in``           in    4     chains 0 to 2 on clk_core, 3 on clk_sample
``scan_out``          out   4
``smp_valid``         in    1     sample valid (clk_sample, registered in the top)
``smp_i``, ``smp_q``  in    8     sample
``ctl_start``         in    1     start the slot described by the other ``ctl_*`` inputs
``ctl_track``         in    1     0 search pass, 1 tracking slot
``ctl_last``          in    1     last pass of its search
``ctl_half``          in    1     profile half written by the search
``ctl_pass``          in    4     pass index p
``ctl_chip``          in    14    first chip a of the slot
``ctl_odd``           in    1     tracking slot: s is odd, return dumps 1 to 4
``ctl_xstate``        in    25    code state X at the window start
``ctl_ystate``        in    25    code state Y at the window start
``ctl_readout``       in    1     read out profile half ``ctl_readout_half``
``ctl_readout_half``  in    1
``res_bin_valid``     out   1     read-out bin valid
``res_bin``           out   32    bin_a(h), h = 0 to 255 in order
``res_tap_valid``     out   1     tracking dump valid
``res_tap``           out   36    Q in 35..18, I in 17..0; T0 to T3 in four consecutive cycles
``sts_ready``         out   1     a ctl_start is accepted in this cycle
``sts_window``        out   2     window of the slot now on ``ctl_*``: 0 waiting, 1 present, 2 lost
``sts_epoch``         out   4     sample epoch count (the top reads slice 0's alone)
===================== ===== ===== ===========================================================

``sts_window`` follows a change of the ``ctl_`` inputs within four cycles;
the scheduler holds them for six cycles before it trusts the answer.
A ``ctl_readout`` may be given once the last pass of the search that writes
that half has started; read-out begins after that pass's last profile write.
A slot started at least 32 cycles before the running slot ends begins in the
cycle after it.
