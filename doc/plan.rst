REMBANG-MPS plan
================

REMBANG-MPS is the uplink multipath searcher and finger tracker of a
four-antenna WCDMA small-cell receiver. Four identical antenna slices
(``mps_slice``, instances ``u_slice0`` to ``u_slice3``, antenna 0 to 3 from
west to east) are hardened once and placed four times under the top
(``mps_top``). Each slice buffers its antenna's samples and correlates them
against the user's long scrambling code. The top decodes commands, sums the
four power delay profiles, picks peaks, tracks fingers with an early-late loop
and reports to the rake. The block runs on IHP SG13G2 at 115.2 MHz, 30 times
the chip rate. What is seen at the ports is specified in *REMBANG-MPS
interface*; this document explains how the block is built.

Levels and clocks
-----------------

============== =========================== =======================================
clock          frequency                   domain
============== =========================== =======================================
``clk_core``   115.2 MHz (8.680 ns)        everything except the items below
``clk_sample`` 30.72 MHz (32.552 ns)       sample input registers in the top,
                                           write side of each chip buffer
both, shift    25 MHz (40 ns)              scan shift
============== =========================== =======================================

The two clocks are asynchronous. The only crossings are the chip-buffer banks
themselves (written on ``clk_sample``, read on ``clk_core``), the Gray-coded
16-bit chip count of each slice and the sample domain's running flag, both
through ``mps_sync``, and the reset synchronizers. No clock is divided.

Each reset is asserted asynchronously and released by a two-stage
``mps_reset_sync`` in the top and one more release register in each slice,
so the top and all slices leave reset in the same cycle. The top's sample
input registers have a release register of their own and leave reset with
the slices. Released one edge earlier, they would pass the sample of the
third edge after the release, which the interface says must be dropped.
``test_mode`` bypasses all of these registers, and none of them is in a scan
chain.

Slice
-----

Samples arrive as 8-bit I and Q at two per chip. The write side packs two
samples into a 32-bit chip word and writes chip n to address n mod 1024 of a
circular buffer built from two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` banks,
``u_bank0`` for even chips and ``u_bank1`` for odd ones. Port A writes on
``clk_sample``, port B reads on ``clk_core``. Interleaving by chip address
bit 0 lets two read streams that both advance one chip per cycle share the
banks without conflict, as long as they start on opposite parity.

The read pipeline keeps the original 4-cycle latency from address to
delay-line head:

===== =====================================================
cycle stage
===== =====================================================
0     read address register (chip address, bank select)
1     the addressed bank samples the address
2     bank output register at the bank's pins, no logic before it
3     bank select register
4     delay-line head
===== =====================================================

The main stream feeds the delay line, which holds ``HYP_PER_PASS`` half-chip
taps and shifts one chip word per cycle. The prefetch stream fills a shadow
line beside it through its own select register during the previous slot,
using the bank that the main stream leaves idle, and the shadow is loaded
into the line in one cycle at the slot boundary. Passes therefore run back
to back at exactly 512 cycles each.

Correlator k takes tap k and the two code sign bits, forms the complex
product in a pipeline stage of its own and accumulates I and Q in 18-bit
registers in a single-cycle loop. At every 256-chip boundary the
accumulators are copied into a dump chain that feeds a pipelined squarer.
The first dump's power is written to the profile (``u_profile``,
``RM_IHPSG13_1P_512x32_c2_bm_bist``), and the second dump's power is added
by read-modify-write. The single port does one access per cycle, so the
chain shifts every cycle for the first dump and every second cycle for the
second, with reads and writes alternating: 96 port cycles per pass at 32
hypotheses. The profile has two halves of 256 bins; search s writes half
s mod 2 while the top reads out the other half in the free port cycles.

Between passes the slice runs tracking slots: 256 chips for one finger,
prefetched like a pass, with correlators 5 and up clock-gated. Four complex
dumps go to the top unsquared. Whether they are correlators 0 to 3 or 1 to 4
depends on the parity of the finger's start tap, because the buffer moves
whole chip words and a finger can start on the second half of a chip.

The code generator (two 25-bit LFSRs of the uplink long code) is seeded at
every slot start from the state broadcast by the top and steps once per
chip. The code signs and the delay-line taps are registered once more for
each group of eight correlators, so that neither fans out to the whole array
from one register.

Each slice checks the window of the slot presented on ``ctl_*`` against its
synchronized chip count and answers waiting, present or lost. It also counts
the sample resets that its own synchronized copy of the sample domain's
running flag shows, and the top reads slice 0's count alone (see *Sample
epoch*).

Top
---

The top's own logic sits in a strip under the slices. The command decoder
parses packets from a two-entry skid buffer, writes the configuration
registers and the user contexts (``u_context``, 64x64), and queues searches
with a copy of the user's context. The scheduler starts each pass or tracking
slot on all four slices in the same cycle, once every slice reports the
window present, and retires slots that wait too long, whose window is lost or
whose samples were reset. The profile adder sums the four read-out streams
in lockstep into the combined profile (``u_cprofile``, 512x32, two halves),
the peak selector takes up to 16 peaks by exact greedy masking, and the
finger manager assigns the four strongest to the user's entries in the finger
table (``u_fingers``, 256x48). The DLL interpolates the tracking dumps to the
quarter-chip early and late points, sums their power over the antennas and
moves the finger by a quarter chip when its loop accumulator reaches the
configured bound. The report queue sends 64-bit reports to the rake.

Top control path
----------------

The control path is the west and middle part of the top's strip: the command
decoder (``u_decoder``), the scheduler (``u_scheduler``) and the report queue
(``u_report``), with the top's own input and output registers around them.
Everything runs on ``clk_core`` and is reset by the core reset after its
two-stage synchronizer, except the sample input registers, which run on
``clk_sample`` and are reset by the synchronized sample reset.

Command decoder
~~~~~~~~~~~~~~~

``cmd_valid`` and ``cmd_data`` go straight into a two-entry skid buffer.
``cmd_ready`` is a register that is high whenever the buffer will have a free
entry in the next cycle, so it is low in reset and from the assertion until
the third ``clk_core`` edge after the release. The parser takes at most one
word per cycle from the buffer. It starts in a drop state after reset and
throws words away until the first header, without a report.

A CONFIG packet writes its register when the payload word is parsed. A
CONTEXT packet collects X and Y in registers and writes the 64-bit context
into ``u_context`` when the window word arrives, sets the user's valid flag
and tells the scheduler (``ctxw_valid``), which permits one tracking slot for
each of the user's four entries. The context word is laid out as follows.

======= =====================================
bits    content
======= =====================================
63..50  window start W (stream chip)
49..25  Y, code state of the y-sequence
24..0   X, code state of the x-sequence
======= =====================================

A SEARCH whose user has a valid context reserves one of the four search queue
entries (user, search number, current epoch) and reads the context back from
``u_context``. The copy lands in the entry four cycles later, and only then is
the entry visible to the scheduler, so a later CONTEXT for the same user can
never change a queued search. The port of ``u_context`` does one access per
cycle. Its address, enable and write data come from registers, the read data
goes straight into ``ctx_data``, and the parser has priority over the
scheduler's context reads, which wait at most a few cycles. When the queue is
full, the SEARCH header stays in the skid buffer, the buffer fills and
``cmd_ready`` falls.

We answer malformed packets and refused searches from the decoder's own
report register rather than through the scheduler, because the decoder knows
the outcome at once. A SEARCH without a valid context gets DONE status 4 with
zero passes and the next search number. A stray payload word, an unknown
opcode and a header that cuts a packet short each give one EVENT cause 2. The
cut-short header itself is decoded as a new packet in the next cycle, so a
cut-short packet followed by a bad header gives two events.

The valid flags clear on an epoch change. A context write in the same cycle as
the change is cleared with the rest and sends no ``ctxw_valid``, and a SEARCH
decoded in that cycle is refused, so a context from the old epoch can never be
used under the new one.

Scheduler
~~~~~~~~~

The scheduler keeps one next slot and moves it through a small state machine:
choose, prepare, present, wait, then start or retire. A slot is presented by
loading the ``ctl_`` registers, which are common to the four slices. The
slices answer with ``sts_window`` within four cycles and the answer passes
through the scheduler's status registers, so the answer is trusted from the
sixth cycle after the ``ctl_`` registers change. The six cycles also cover the
round trip of ``sts_ready`` after a start. A slot starts when every slice
reports the window present and ready. It is retired with status 1 as soon as
any slice reports the window lost, and with status 3 once it has waited
``WAIT_TIMEOUT`` cycles.

Passes come from the head of the search queue, which stays in the queue until
its last pass has started. Pass p is presented at chip W + p x
``HYP_PER_PASS``/2 with the search's own code state. The slices take the next
slot while the current one runs and begin it in the cycle after the current
one ends, and the scheduler has the next pass accepted several hundred cycles
before that, so passes of one search and of successive searches run back to
back at exactly 512 cycles each.

After each pass start the scheduler may put one tracking slot ahead of the
next pass. The candidate is the first permitted entry after the last one
served, wrapping at 255. It is found by a two-stage search over the 256
permission bits (16 groups of 16) and is used only after two cycles without a
permission change, so it always reflects the current bits. A tracking slot
looks up the finger (``fq_*``) and reads the user's current context
(``ctx_*``), then presents the slot with s = floor(q/2) - 1, ``ctl_chip`` =
W + floor(s/2) and ``ctl_odd`` = s mod 2. For example, q = 20 gives s = 9,
chip W + 4 and odd taps, and q = 0 gives s = -1, chip W - 1 and odd taps. A
tracking slot is chosen and started only while ``trk_free`` is high and
``rpt_room`` is at least 2.

The rules below decide the cases that the specification leaves open.

- The permission of an entry is spent when the entry is chosen. A CONTEXT for
  the same user in that cycle or later permits it again, so a context written
  during a slot's preparation gets its own slot.
- An entry found empty does not use up the tracking turn, but the turn closes
  255 cycles after the pass start. Lookups of empty entries (all 256 after a
  reset) therefore never delay a pass.
- A tracking slot retired before its start (status 1 or 3) reports its
  position and zero for the accumulator and move, because the scheduler does
  not read the accumulator.
- An assignment of the user (``asg_valid``) or an epoch change drops a
  tracking slot that is being prepared or presented, without a report. Once
  ``trk_start`` has been given, the result path owns the outcome.
- While a slot waits, nothing overtakes it. A window that is waiting therefore
  holds up later passes until it starts or times out.

Profile halves and read-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A search takes a slice profile half when its first pass starts and the halves
alternate from search to search. The first pass waits while that half is
busy. When the last pass has started, the search leaves the queue for a
one-entry read-out register, and ``ctl_readout`` and ``rd_start`` are pulsed
together as soon as ``rd_free`` is high and no read-out stream is in
progress. ``rd_done`` frees the half. A search retired after some of its
passes frees its half at once, and the next search writes the same half. A
second search cannot start its last pass while the read-out register is
full, which only happens when reports are held up for a long time.

Sample epoch
~~~~~~~~~~~~

The block's epoch is slice 0's ``sts_epoch``. Each slice counts the falls of
its own two-stage synchronized copy of the sample domain's running flag.
Copies that sample a reset arriving near the first ``clk_core`` edge after a
core reset's release, or a running pulse shorter than a core cycle, can
resolve it differently, and counts that part once never meet again before
the next core reset. So we read one count and leave the other three unread.
The window answers also come from four synchronized copies (chip count and
running flag), but they follow the same sample-domain values and differ for
a cycle at most, and a slot waits for all four, so a difference only delays
a start.

The running flag rises at the fourth ``clk_sample`` edge after a sample
reset's release and falls as soon as the next one is asserted. A reset
asserted from the fifth edge on leaves the flag high for at least one
``clk_sample`` period (3.75 core cycles), which the synchronizer always
catches, so it counts as its own epoch. After a core reset the synchronizer
first samples the flag at the fourth ``clk_core`` edge, and a sample reset
asserted before then is not seen.

When the epoch changes, the scheduler pulses ``epoch_change``, which clears
the context valid flags in the decoder and all 256 permissions. One EVENT
cause 1 is sent for each change, with the new epoch, before any other
scheduler report.

A search whose last pass has started stays open until the first bin of its
read-out reaches the combined profile (``rd_begun``), because the last pass
may not have run yet and the writer of the new epoch starts again at buffer
address 0, inside the window. If the epoch changes while it is open, the
scheduler reports its DONE with status 2 and eight passes right after the
EVENT. A read-out that has not been issued is dropped and frees its half. An
issued one is marked (``rd_lost``), and peak selection releases its record
without a PEAK report or a result, so no finger is assigned from it. A second
search's last pass does not start while the first is open or still to be
reported, so ``rd_user`` and ``rd_number`` name the open search until then.

A search in the queue whose recorded epoch differs from the current one is
then retired at the head with DONE status 2 and the number of passes it has
started, one by one in queue order. This covers the running search, which is
still the head, and every queued one. A search whose read-out has begun
completes through the result path.

Report queue
~~~~~~~~~~~~

The four sources write into an eight-entry queue, one report per cycle, in
fixed priority. A source's ready depends only on registers (the queue count
and the valids of the sources ahead of it), so a source can sit anywhere on
the strip.

======== ========================== =========================================
priority source                     reports
======== ========================== =========================================
1        ``srch_rpt`` (result path)  PEAK and DONE of completed searches
2        ``trk_rpt`` (result path)   TRACK of started tracking slots
3        ``sch_rpt`` (scheduler)     EVENT cause 1, DONE status 1 to 3, TRACK
                                     status 1 and 3
4        ``dec_rpt`` (decoder)       EVENT cause 2, DONE status 4
======== ========================== =========================================

The head of the queue loads the ``rpt_valid`` and ``rpt_data`` registers.
Both outcomes of ``rpt_ready`` are formed from registers first, and
``rpt_ready`` only selects between them in front of the output registers and
the queue's pointer and count registers. ``rpt_room`` is the number of free
queue entries after the current cycle. Because the tracking source has
priority over the scheduler, a TRACK of a started slot always leaves before a
later TRACK of the same entry that was retired before its start, as long as
the loop raises ``trk_free`` only after handing over its report.

Top-level registers
~~~~~~~~~~~~~~~~~~~

============================ ============ =========================================
registers                    clock        reset
============================ ============ =========================================
sample inputs (one stage)    clk_sample   sample reset, one more release register
``res_*`` inputs per slice   clk_core     synchronized core reset
``sts_*`` inputs per slice   clk_core     synchronized core reset (in the scheduler)
``ctl_*`` outputs            clk_core     synchronized core reset (in the scheduler)
============================ ============ =========================================

A slice starts a slot only when all four ``sts_ready`` flags are high. They
agree by construction, and the simulation flags any cycle in which they do
not. Scan chains 4a to 4a+3 are slice a's, and the top's own chains 16 to 19
are tied low in the RTL until the flow stitches them.

Size
~~~~

Synthesized alone with the typical library (Yosys, no placement), the control
path has the following size. These are estimates until the top is placed.

=================== ======= ==========
module              cells   flip-flops
=================== ======= ==========
``mps_cmd_decoder`` 2,130   766
``mps_scheduler``   3,135   563
``mps_report``      2,350   590
=================== ======= ==========

Top result path
---------------

The result path takes the four slices' read-out streams and tracking dumps
and turns them into PEAK, DONE and TRACK reports and finger table updates.
It has four units on ``clk_core``: the profile adder (``mps_profile_sum``,
with ``u_cprofile``), the peak selector (``mps_peak_select``), the finger
manager (``mps_finger_mgr``, with ``u_fingers``) and the loop
(``mps_dll``). Every SRAM output goes straight into a register, and no
stage between registers holds more than about 5 ns of logic at the slow
corner.

Combined profile
~~~~~~~~~~~~~~~~

The profile adder sums the four slices' bins in two stages (two pair sums,
then the final sum shifted right by 2) and writes bin h of a stream into
address 256n+h of ``u_cprofile``, where n alternates between streams. Bins
are counted on any slice's valid, and a cycle in which the four valids
disagree marks the stream with a lockstep error. The search then ends with
DONE status 6, no PEAK report and no assignment, in its turn behind the
searches before it. ``rd_done`` follows the 256th bin by one cycle.

The slice read-out gives way to the first-dump writes of a pass that follows
the search's last pass, so a stream lasts 256 cycles when no pass follows and
up to 256 + ``HYP_PER_PASS`` when one does. The adder therefore hands the
finished stream to the selector only when 256 + ``HYP_PER_PASS`` cycles have
passed since its first bin. The first bin comes a fixed time after the last
pass, so the DONE report does too, as the interface requires. Without the
hold, the last search of a run would report ``HYP_PER_PASS`` cycles early.

``u_cprofile`` has one port, shared by the stream writes and the selector.
A stream write always goes first, because the slices cannot be held. In
normal operation the two never meet: the selector needs 2,386 cycles, and
the next search's stream starts at least 3,584 cycles after this one
(seven passes at 40 hypotheses). They meet only when report backpressure
has held a selection back, and then the selection is one cycle longer for
each bin written meanwhile.

``rd_free`` is high when the half that the next stream will write is free,
no stream is in the adder and the last finished stream has been taken by
the selector. A half is free again once its selection has stopped using
the port, so one search can be read out while the previous one is still
being selected.

Peak selection
~~~~~~~~~~~~~~

A direct implementation of greedy masking scans the whole half once per
peak, which is 16 scans and more than 4,096 cycles. We scan eight times
instead. Each scan keeps the six largest candidates (bins above
``DET_THRESHOLD``) in a list sorted by value, with ties in bin order because
the bins arrive in order. The selector then walks the list from the top and
takes every entry that no entry taken before it in this walk masks. Bins
outside the list are smaller than every list entry, so each entry taken this
way is exactly the one that the greedy rule takes next. When the walk ends,
zeros are written over bins h-2 to h+2 of every taken peak, so the next scan
sees neither the peaks nor their masks (a zero is never above the
threshold).

A full list always gives at least two peaks, because a taken peak masks at
most four other entries (6 <= 5 x 2). If the list is not full, it holds
every remaining candidate and the walk finishes them. Eight rounds
therefore give 16 peaks or use up the candidates. For example, with bins 10,
12 and 14 at 50, 60 and 70, the list is 14, 12, 10, the walk takes 14,
masks 12 and takes 10.

Every round takes the same time whatever the data:

=========== ================= ====================================
phase       cycles per round  work
=========== ================= ====================================
scan        260               256 reads and the read latency
walk        12                two cycles per list entry
clear       30                five writes per entry (7 rounds)
=========== ================= ====================================

This gives 8 x 272 + 7 x 30 = 2,386 cycles. The unit bench measures 2,394
cycles from the last bin to the DONE report with ``rpt_ready`` high, for
every profile. PEAK reports leave during the walk in selection order, and a
PEAK report that cannot leave stops the walk. The threshold is sampled when
the selection starts.

Finger table
~~~~~~~~~~~~

Each ``u_fingers`` entry is 48 bits:

======= ============================================
bits    content
======= ============================================
15      valid
14..10  loop accumulator, signed
9..0    position q in quarter chips
47..16  zero
======= ============================================

After a core reset the finger manager writes all 256 entries empty in the
first 256 cycles. It then grants one access per cycle in this order:
assignment writes, loop writes, loop reads, lookups. An assignment writes
entries 4u to 4u+3 in four cycles, pulses ``asg_valid`` and then queues the
DONE report in the same report register that the PEAK reports pass
through. The manager takes PEAK reports only when it holds no unfinished
search, so a search's DONE always follows its PEAK reports and comes before
the next search's PEAK reports.

``fq_ack`` comes five cycles after ``fq_req`` when the port is free. The
scheduler must not send a new ``fq_req`` before the previous ``fq_ack``.

Loop
~~~~

The loop takes one tracking slot at a time (``trk_free`` is low from the
cycle after ``trk_start`` until the TRACK report has been taken). As taps
T0 to T3 arrive, it forms the early and late points of the eight I and Q
components, adding T1 and T3 in for an odd position. A digit-serial squarer
(19 by 5 bits per cycle, four digits per square) then accumulates the late
power minus the early power over the four antennas in 64 cycles, and the
sign of the sum steps the accumulator. The slot start is also seen by the
finger manager, which reads the entry's accumulator. The loop asks for the
write-back, and the manager makes it unless the entry has been assigned
since the slot started. From the last tap to the TRACK report takes about
75 cycles.

A slot that ends without a table write reports its own position, a zero
accumulator and no move:

====== =======================================================================
status case
====== =======================================================================
2      ``epoch_change`` before the fourth tap (or with it, or with ``trk_start``)
5      the entry was assigned from ``trk_start`` on, or the read found it
       empty or at another position
6      the four ``res_tap_valid`` disagreed in a tap cycle
====== =======================================================================

If several apply, 2 wins over 6, which wins over 5. A slot with an epoch
change still waits for its four taps, because the slices run the slot to its
end and the taps must not be taken for the next slot. A move that would
leave 0 to 1023 is not made. The accumulator still clears, and the report's
move field is 2 (blocked) from release 1.2 on, 0 before it.

Signals between the units
~~~~~~~~~~~~~~~~~~~~~~~~~

The four units connect through these signals, in addition to the interface
of the control path:

================== ================== =========================================
signals            from, to           use
================== ================== =========================================
``prof_*``         adder, selector    finished stream: valid until
                                      ``prof_take``; half, user, number,
                                      passes, lockstep error
``prof_release``   selector, adder    the selection no longer needs its half
``cp_*``           selector, adder    port request, write, address, grant;
                                      read data and valid three cycles after
                                      the grant
``peak_rpt_*``     selector, manager  PEAK report, valid/ready
``result_*``       selector, manager  user, number, passes, status and number
                                      of peaks, valid/ready
``loop_start``,    loop, manager      ``trk_start``, ``trk_entry`` and
``loop_entry``,                       ``trk_pos`` passed on in the same cycle
``loop_pos``
``loop_acc*``      manager, loop      accumulator read at the slot start
``loop_wr_*``      loop, manager      write-back request (pulse) with position
                                      and accumulator
``loop_wr_ack``,   manager, loop      write-back done, and whether it was
``loop_dropped``                      dropped
================== ================== =========================================

Area and timing
~~~~~~~~~~~~~~~

Yosys (typical library, macros as black boxes) gives the figures below. The
slow-corner arrival times come from OpenSTA on a separate mapping with the
slow library and the flow's Kogge-Stone adders, without placement or
scan. They are estimates.

=================== ===== ===== ========== ===================================
unit                cells flops area (um2) worst arrival, flop to flop (ns)
=================== ===== ===== ========== ===================================
``mps_profile_sum`` 816   199   16,028     5.10 (6.44 from ``u_cprofile``)
``mps_peak_select`` 2,641 360   41,876     4.49
``mps_finger_mgr``  757   251   17,976     2.59 (5.32 from ``u_fingers``)
``mps_dll``         3,130 527   56,168     4.96
=================== ===== ===== ========== ===================================

Memories
--------

===== ================== =================================== ==============================
level instance           macro                               use
===== ================== =================================== ==============================
slice ``u_bank0``        ``RM_IHPSG13_2P_512x32_c2_bm_bist``  chip buffer, even chips
slice ``u_bank1``        ``RM_IHPSG13_2P_512x32_c2_bm_bist``  chip buffer, odd chips
slice ``u_profile``      ``RM_IHPSG13_1P_512x32_c2_bm_bist``  power delay profile, ping-pong
top   ``u_cprofile``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``  combined profile, ping-pong
top   ``u_context``      ``RM_IHPSG13_1P_64x64_c2_bm_bist``   user contexts
top   ``u_fingers``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``  finger table
===== ================== =================================== ==============================

Every macro sits behind a wrapper (``mps_sram_*``) that ties ``A_DLY`` and
``B_DLY`` to 1, holds the BIST inputs inactive and enables only the addressed
bank. The kit's current release no longer has
``RM_IHPSG13_2P_1024x32_c2_bm_bist``; the technology set-up builds a
run-time copy of the kit's SRAM views without it, and the memory check fails
on any macro outside this table.

Floorplan
---------

The outline below is the one fixed at RTL freeze (see the README). It comes
from the first full layout pass, not from the planning count of 17,000 cells.

Slice. The macros take 2 x 685.49 x 219.77 + 416.64 x 191.34 = 381,021 um2.
The first pass routed 643,027 um2 of cells (run ``pass1-slice``), so at 56%
utilization the core needs (643,027 + 381,021) / 0.56 = 1,828,700 um2. The
width follows from the top, whose four slices in a row over a logic strip of
about 300 um must make a 2:1 rectangle. That gives a core of 1,027.20 x
1,780.38 um (471 rows) and a slice of 1,047.36 x 1,803.06 um.

The banks stand in the middle of the slice's width. ``u_bank0`` sits
against the north edge with its pins facing south, and ``u_bank1`` below it
mirrored with its pins facing north, so both banks face one read channel (60
um) that holds the write side, both bank output registers and the two select
registers. Metal1 to Metal4, which carry every vertical track, are blocked
over a bank. The two 32-bit streams, the samples, addresses and status (about
100 nets) therefore leave the channel through the columns on either side of
the banks, each about 160 um wide. The columns hold no cells, because cells
placed there bring their own nets into them, and there is one on each side
because the global router did not detour the 700 um that a single column
east of the banks asked of some nets (*First full pass, slice global
routing* in ``runs/``). For the same reason the scan chains enter and leave
the channel once, at the south end of the east column, instead of wherever a
chain's strip meets the banks. The
correlator array fills the middle with the delay line running through it, and
``u_profile`` stands in the south-east corner with its pins facing north
toward the squarer. The slice's pins use the rest of the south edge.

Top. Four slices of 1,047.36 um and three channels of 20 um take 4,249 um,
so the top is 4,289.76 x 2,144.88 um (2:1). The slices stand in a row along
the north side. The top's logic is a strip of about 304 um along the south
side, under the slices' pin edges. Its west end holds ``u_cprofile`` with
the sample input registers and the command decoder above it and
``u_context`` beside it, the middle holds the scheduler, the adder tree and
the peak selector, and the east end holds ``u_fingers``, the DLL and the
report queue. The top's macros lie along the south core edge, mirrored so
that their pins face north into the logic. ``u_cprofile`` is the tall one
(191 um of the strip's 304) and takes Metal1 to Metal4, so everything that
crosses it must pass over it on Metal5 or through the 111 um above it. In the
strip's middle that left about 2,000 of global-routing overflow, and beside
``u_context`` still 23 at its north-east corner; at the west end nothing
crosses it, and the overflow was 0 (run ``pass3``, *Third pass* in
``runs/``). Samples and commands enter on the west edge above
``u_cprofile``, reports leave on the east edge, ``clk_core`` enters in the
middle of the south edge.

Clock trees. Each level's register trees are built by the flow's tree
builder within the kit's fanout limit of 8 (clusters of at most 8, buffers at
most 100 um apart). An SRAM's clock pin is taken off the clock before the
tree is built and then hung on the leaf net of the registers that take its
read data, or for a write-only port of the registers that drive it, so the
macro sees the clock together with the registers it talks to. Where those
registers sit behind a clock gate, the pin goes on the net ahead of the gate,
because a macro below the gate would lose its clock whenever the gate is off.
At the top, each slice's timing view gives the slice's own clock latency (the
mean arrival at its registers) as one pair of clock-tree-path arcs on each
clock pin, and the tree builder clocks each slice pin early by that much, so
the slices' registers and the top's port registers see the clock together.
Each slice clock pin drives a ``buf_16`` placed beside it, which drives the
slice's tree. Without it the tree began up to 1 mm inside the slice, and that
wire (0.168 pF on ``clk_core``) was the top's load at every slice pin.

Timing views. Each level's Liberty is written by ``write_timing_model`` for
each sign-off mode (``func``, ``shift``) and corner, in a session of its own,
from that mode's constraints with its case analysis, without input drivers or
port budgets, and on that corner's parasitics as sign-off reads them (the
kit's extraction, its wire capacitance times 1.12 at slow and 0.88 at fast).
The resets therefore keep their recovery and removal arcs, through the
synchronizers in ``func`` and through the bypass in ``shift``. The slice has a
third view per corner, written in the flow mode with ``scan_en`` and
``test_mode`` free. The top's flow reads that one, because it too leaves both
controls free and must time and repair the shift paths into and out of the
slices together with the functional ones; a ``func`` view has no arcs on the
scan pins, and a ``shift`` view none on the functional paths that
``scan_en`` blocks. Sign-off takes one Liberty per corner for a macro, so the
top's sign-off reads the same view. The top's own views of a mode read the
slice's views of that mode. ``write_timing_model`` leaves out the
constraints' derates, so the slice's views carry no OCV, and every session at
the top derates their delay arcs as it derates a cell. The top's views, which
go to the chip, are matched to the top's own timing with OCV instead
(*REMBANG-MPS integration*, Views).

Sign-off ECO. Each level's final stage ends with a scripted ECO on the routed
database, with parasitics extracted from its wires, because the flow's own
repair judges nets by estimated wires. One script serves both levels. It
buffers clock sinks and data nets that the extracted wires bring within 70% of
their limits, puts a repeater half-way on nets that run more than 1,000 um to
their loads (the top's broadcasts to the slices), repairs setup and hold, and
routes again only what it touched. The top repairs setup to a 0.5 ns margin
and hold to 0.05 ns. The slice needs no setup margin, and repairs hold to 0.03
ns, because at 0.05 ns its hold buffers took it over its utilization (*Third
pass* and *Fourth pass* in ``runs/``).

Antennas across the slice edges. ``write_abstract_lef`` gives the slice's
pins no antenna figures, so the top's router would treat a slice input as a
net with no gate. The make step that writes the abstract adds to each input
pin the gate area that its net reaches inside the slice, and to each output
pin its drivers' diffusion area (``scripts/abstract_antenna.py``), and the
top's antenna repair then sees the long top-level wires into the slices. The
top also places a diode beside each slice input and beside each gate that a
slice output drives.

Antennas at the SRAM inputs. ``check_antennas`` leaves out an SRAM's own
Metal2 behind its input pin, which the kit's deck counts: up to 82.4 of the
cumulative ratio (the LEFs' ``ANTENNAMAXAREACAR``, ``A_ADDR[7]`` of the 2P
512x32). In run ``rel6`` the slice's net into ``u_dump/u_profile/u_mem``
``A_ADDR[5]`` ran 356 um on Metal2 to Metal5 from its buffer,
whose diffusion joins the net only over Metal5: ``check_antennas`` read 177.9
against the rule's 200, the strict copy of the deck 248.5 (80.3 on Metal2, of
which 69.7 is the SRAM's own, 65.8 on Metal3, 101.5 on Metal4). Holding every net of the slice to half the rule (run
``rel7``) cleared it but put in 344 diodes and took the slice over its
utilization band. The slice's ECO therefore holds only the nets into SRAM
inputs to half the rule (``ECO_SRAM_ANTENNA_MARGIN = 50``): each one over it
gets a diode beside the SRAM pin before the ECO's legalisation and
rerouting, so that 100 plus the SRAM's 82.4 and its Metal1 stays under 200.
The other nets, which the checker sees whole, are repaired to the rule. On
``rel7``'s routed slice one net was over (trial ``t8``).

Layers and power. Slices route on Metal1 to Metal5 and use TopMetal1 only
for their grid, with Metal5 straps across the SRAMs' Metal4 supply pins and
TopMetal1 straps as the slice's supply pins. The top routes its signals on
Metal2 to TopMetal1 and keeps TopMetal2 for its 6 um straps, which join the
slices. Signal wires on TopMetal2 ran 3.9 um beside those straps, where the
kit's wide-metal rule (TM2.bR) wants 5 um, a rule that the router does not
know. The 3% static IR drop
per rail is split 2.0% for the slice and 1.0% for the top, because the slices
carry most of the current density.

Timing budgets
--------------

At the slow corner the 2P 512x32 read output comes 6.62 ns after the clock
(0.2 ns clock slew, 5 fF), 6.95 ns with 5% OCV. With 0.26 ns of setup
uncertainty and a scan flop's setup time this leaves about 1.1 ns of the
8.68 ns period for skew and wire, so every SRAM output is registered at its
pins with no logic in front, and the SRAMs' clock arrival is balanced
against those registers. The 1P macros are 5.2 to 6.4 ns and are handled the
same way.

The accumulate is an 18-bit add with a clear, well inside one cycle. Long
paths elsewhere are cut by pipeline registers in the RTL until the placed
slack at the slow corner, with scan flops, clock gates, OCV and uncertainty,
is within 5% of the period (WNS no worse than -0.43 ns).

Constraints
-----------

Each level has one SDC, ``constraints/mps_slice.sdc`` and
``constraints/mps_top.sdc``, and the environment variable ``SIGNOFF_MODE``
picks the mode. ``func`` holds ``scan_en`` and ``test_mode`` at 0 and ``shift``
holds both at 1 and runs both clocks at 40 ns. Without the variable the SDC is
in the flow's own mode, in which both clocks run at their functional periods
and the two test controls are left free, so that placement and the ECO repair
the shift paths as well. The sign-off configurations declare exactly the modes
``func`` and ``shift``.

The flow mode carries two exceptions that the sign-off modes do not have.
False paths keep a launch on one clock from being captured on the other
through ``scan_en`` or ``test_mode``. A four-cycle multicycle (``-setup 4``,
``-hold 3``) covers every path from ``scan_en`` and ``test_mode`` and, in the
slice only, from ``rst_core_n`` and ``rst_sample_n``. Below we show that no
sign-off figure depends on these exceptions and how each path that they cover
is checked instead.

Sign-off never reads them. Both exceptions sit inside ``if {$mode eq
"flow"}``, and the sign-off timing sessions set ``SIGNOFF_MODE`` to the mode's
name. The sessions of run ``pass4-clean`` list the constraint commands that
they executed. At each level and in each mode these are two ``create_clock``,
two ``set_case_analysis``, one ``set_max_delay`` and one ``set_false_path``,
and no ``set_multicycle_path``.

What the exceptions cover follows from the RTL.

- ``scan_en`` drives no RTL logic. ``mps_slice`` only collects it in
  ``scan_unused = {scan_en, scan_in}``, and ``mps_top`` passes it to the four
  slices. The flow's scan replacement connects it to the scan enable (``SCE``)
  of every scan flop, so all of its paths end at ``SCE`` pins.
- ``test_mode`` goes to the ``SCE`` pin of every clock gate
  (``sg13g2_slgcp_1`` in ``mps_clock_gate``), which forces the gated clock on,
  and to the select of ``mps_reset_sync``, ``assign rst_out_n = test_mode ?
  rst_in_n : release_stage[STAGES-1]``. Its paths end at clock-gate ``SCE``
  pins and, through that mux, at asynchronous reset pins.
- In the slice, ``rst_core_n`` and ``rst_sample_n`` go only to the release
  registers ``u_rst_core_release`` and ``u_rst_sample_release``
  (``mps_reset_sync`` with one stage). With ``test_mode`` low they reach only
  the release register's reset pin. With ``test_mode`` high they pass the mux
  and reach every reset pin of their domain.

The sign-off modes check these paths as follows. Slacks are from run
``pass4-clean`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - ``func``
     - ``shift``
   * - ``scan_en`` to scan flop ``SCE``
     - constant 0, not timed
     - constant 1, not timed
   * - ``test_mode`` to clock gate ``SCE`` and reset mux select
     - constant 0, not timed
     - constant 1, not timed
   * - slice reset port to its release register
     - single cycle at 8.68 ns, recovery +1.95 ns (``rst_core_n``) and
       +11.56 ns (``rst_sample_n``)
     - single cycle at 40 ns
   * - slice reset port through the bypass to every register of its domain
     - no path (mux held by ``test_mode``)
     - single cycle at 40 ns, 5,454 core registers at +10.25 ns, 67 sample
       registers at +11.99 ns
   * - top reset ports
     - ``set_max_delay 8.68`` to the synchronizers, not the multicycle,
       +7.78 ns
     - ``set_max_delay 8.68`` to every register through the bypass, +1.06 ns
       (``u_dll``)

Removal is checked on the same slice paths in both modes (+0.59 ns for
``rst_core_n``, +0.80 ns for ``rst_sample_n``). The top has no removal check
on its reset ports, because they carry ``set_false_path -hold`` in every mode
with the reason given in its SDC.

The timing views are written without the port budgets, and the flow mode's
multicycles on the test controls and resets sit with them, so no view carries
a multicycle. The slice's flow view, which the top's flow and sign-off read,
gives ``rst_core_n``, ``scan_en`` and ``test_mode`` the single-cycle
requirement of the worst register behind each pin, and the top times its
synchronized resets into the slice pins against these arcs in both modes.

One group of paths is not covered by any sign-off mode: a change of
``scan_en`` or ``test_mode``. Both are constants in both modes, so the turn
from shift to capture and back, and any change of ``test_mode``, is timed only
by the flow mode's four-cycle check, which passes. On the sign-off parasitics
of ``pass4-clean`` at the slow corner, ``scan_en`` reaches the slice pins 7.2
ns after the top's port and the farthest ``SCE`` pin in a slice 5.5 ns after
the slice pin, so it settles everywhere about 13 ns after the port.
``test_mode`` reaches the farthest reset pin of the top 9.2 ns after its port.
The tester must therefore change ``scan_en`` at least one shift period (40 ns)
before the next edge of either clock, which leaves about 27 ns, and must set
``test_mode`` before the resets are released and hold it for the whole test.
*REMBANG-MPS integration* repeats both rules.

Cell counts
-----------

The specification plans each slice at about 17,000 cells and the top's own
logic at about 12,000, about 80,000 placed cells in all. Sign-off's size
check holds the synthesized netlist of each level to 1.5 times its planned
figure, buffers and ties aside. Both levels pass that check, and the placed
block misses the plan:

==================== ============ ============================ ============
level                planned      synthesized logic (bar)      placed cells
==================== ============ ============================ ============
``mps_slice``        about 17,000 22,743 (25,500)              30,090
``mps_top``, own     about 12,000 16,855 (18,000)              24,093
whole block          about 80,000                              144,453
==================== ============ ============================ ============

The placed figures are from run ``rel16``'s final databases, and the
synthesized ones are sign-off's size figures of that run. Each slice places
1.77 times the plan, the top 2.0 times and the block 1.81 times. Two causes
account for it. The slice's logic (23,369 cells without the inserted ones)
is above the planned 17,000 because the correlator array, the dump chain and
the delay line with its shadow hold 4,987 of its 5,521 flops, and
``HYP_PER_PASS`` stays at 32, which is the only value within 24 to 40 that
divides 256 hypotheses into whole passes and so keeps exactly 4,096 cycles
per search. And the flow inserts a fifth to a quarter of each level's cells
as buffers (6,721 in the slice, 5,565 at the top), most of them for the
clock trees, for ``scan_en`` and the resets, which every flop takes, and for
the broadcasts across the slice and the strip. The slice outline was fixed
from the synthesized area at RTL freeze (see *Floorplan*). The top's
synthesis uses the stock ABC script, which gives fewer cells than the area
script that the slice keeps (``flow/mps_top/config.mk``).

The table below is generated from the final databases of run ``rel16`` by
``scripts/cell_table.py`` (``make cell-table``), and the plan includes its
output unchanged. A cell belongs to the unit whose name heads its instance
path. Buffers and delay cells that the flow or the sign-off ECO inserted are
taken out of the units and counted by the cause that their name prefix
records:

- clock tree: ``clkbuf``, ``clkload``, ``delaybuf``, the SRAM clock hookup
  (``macro_clock``) and the ECO's ``eco_clkbuf``. The clock-tree row includes
  the tree builder's dummy loads, which are inverters (378 in the slice, 12
  at the top).
- hold: ``hold``, from the hold repair after the clock tree, after global
  routing and in the ECO.
- fanout limit: ``fanout`` (design repair after placement) and the ECO's
  ``eco_fanbuf``.
- slew and capacitance: ``load_slew``, ``max_cap`` and the ECO's
  ``eco_databuf``, which buffers data nets that the extracted wires bring
  within 70% of a limit.
- long wires: ``wire`` and the ECO's ``eco_repeater``.
- placement repair: ``place``, the design repair that timing-driven global
  placement keeps. The tool does not name the cause of each buffer. In the
  slice it found 31 slew, 300 fanout and 1 capacitance violations and 19 long
  wires and inserted 3,282 buffers in 338 nets. At the top its first round
  found 222, 500, 205 and 230 and inserted 3,323 buffers in 864 nets.
- setup repair: ``rebuffer``, ``split`` and ``gain``. In this run setup
  repair inserted no buffer in the slice and 4 at the top. Otherwise it only
  resized cells.
- port buffers: ``input`` and ``output``.

The third table below follows each design-repair buffer up its buffer chain
to the port or register that drives the net. In the slice, 1,885 of the
4,039 carry ``scan_en`` to the 5,519 scan flops and 900 carry the two
resets. Most of the rest sit on the broadcasts from the slice control and
the correlator groups to the array. The same two nets take 1,663 of 4,210 at
the top.

.. include:: cell_counts.rst

The unit rows and the inserted-buffer row add up to the standard-cell row.
``scripts/count_cells.py``, which the flow runs after each stage, counts only
``buf`` and ``dlygate`` cells as buffers, so its figure without buffers
(23,747 for the slice, 18,540 for the top) keeps the 378 and 12 dummy-load
inverters that the table above moves to the clock tree.
Search time
-----------

A 256-hypothesis search takes ceil(256 / ``HYP_PER_PASS``) passes of 512
cycles. At 32 hypotheses per pass that is 8 passes, exactly 4,096 cycles.
Below 32 a search needs 9 or more passes and misses 4,096 cycles, and above 32
the passes no longer divide 256 hypotheses, so the last pass is partly
discarded. ``HYP_PER_PASS`` is therefore 32.
