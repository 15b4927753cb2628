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
so the top and all slices leave reset in the same cycle. ``test_mode``
bypasses all of these registers, and none of them is in a scan chain.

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
synchronized chip count and answers waiting, present or lost, and counts the
sample resets that the core side sees (the sample epoch).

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

The sizes below are planning figures; RTL freeze replaces them with the
outline that 56% utilization gives for the synthesized area.

Slice. The macros take 2 x 685.49 x 219.77 + 416.64 x 191.34 = 381,021 um2.
At 17,000 cells of about 22 um2 (374,000 um2) and 56% utilization the slice
needs (374,000 + 381,021) / 0.56 = 1,348,000 um2, so about 900 x 1,490 um.
``u_bank0`` sits against the north edge with its pins facing south, and
``u_bank1`` below it mirrored with its pins facing north, so both banks face
one read channel that holds the write side, both bank output registers and
the two select registers. Metal1 to Metal4 are blocked over a bank, so the
two 32-bit streams, the samples, addresses and status (about 100 nets) leave
the channel through the gap beside ``u_bank1``, which is kept on one side to
leave one wide gap (900 - 685 = 215 um). The correlator array fills the
middle with the delay line running through it, and ``u_profile`` stands in
the south-east corner with its pins facing north toward the squarer. The
slice's pins use the rest of the south edge.

Top. Four slices of 900 um and three channels of 20 um take 3,660 um, so the
top is about 3,700 x 1,850 um (2:1). The slices stand in a row along the
north side; the top's logic is a strip of about 320 um along the south side,
under the slices' pin edges. Its west end holds the command decoder,
``u_context`` and the sample input registers, the middle holds the
scheduler, the adder tree, ``u_cprofile`` and the peak selector, and the east
end holds ``u_fingers``, the DLL and the report queue. The top's macros lie
along the south core edge, mirrored so that their pins face north into the
logic. Samples and commands enter on the west edge, reports leave on the
east edge, ``clk_core`` enters in the middle of the south edge.

Layers and power. Slices route on Metal1 to Metal5 and use TopMetal1 only
for their grid, with Metal5 straps across the SRAMs' Metal4 supply pins and
TopMetal1 straps as the slice's supply pins. The top routes through
TopMetal2 and joins the slices from TopMetal2 straps. The 3% static IR drop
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

Search time
-----------

A 256-hypothesis search takes ceil(256 / ``HYP_PER_PASS``) passes of 512
cycles. At 32 to 40 hypotheses per pass that is 8 or 7 passes, 4,096 or
3,584 cycles. Below 32 a search needs 9 or more passes and misses 4,096
cycles, so ``HYP_PER_PASS`` stays within 32 to 40 and is set by the slice's
cell count (see *Runs*).
