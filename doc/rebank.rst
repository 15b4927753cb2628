REMBANG-MPS chip buffer rebank
==============================

The architecture built each slice's 1,024-chip buffer from one
``RM_IHPSG13_2P_1024x32_c2_bm_bist``. The kit's current release withdraws that
shape, so the buffer is now two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` banks,
``u_bank0`` for even chips and ``u_bank1`` for odd chips (chip n at row
(n mod 1024) / 2 of bank n mod 2). Port A of each bank writes on
``clk_sample`` and port B reads on ``clk_core``. Both read streams advance one
chip per cycle and start on opposite parity, so they never meet on a bank. The
read latency of 4 cycles and every other cycle count are unchanged. Each
figure below names the run it comes from, run ``rel1`` (the release run, a
``make signoff`` from a fresh clone of commit ``fb876d9``) wherever it gives
the figure.

Placement
---------

Coordinates are the lower-left and upper-right corners in um, from the
lower-left corner of the level's outline, in the final databases of run
``rel1``.

=============== ===== ============================ =========== ===========
instance        level corners (um)                 orientation pins face
=============== ===== ============================ =========== ===========
``u_bank0``     slice (180.48, 1,568.70)           R0          south
                      (865.97, 1,788.47)
``u_bank1``     slice (180.48, 1,285.20)           MX          north
                      (865.97, 1,504.97)
``u_profile``   slice (620.64, 11.34)              MX          north
                      (1,037.28, 202.68)
``u_cprofile``  top   (20.16, 18.90)               MX          north
                      (436.80, 210.24)
``u_context``   top   (446.40, 18.90)              MX          north
                      (1,230.88, 83.26)
``u_fingers``   top   (3,672.96, 18.90)            MX          north
                      (4,269.44, 137.68)
=============== ===== ============================ =========== ===========

Both banks face the read channel between them, 63.7 um high (y 1,504.97 to
1,568.70). It holds the write packing, the address registers, both bank
output registers and the two select registers. Metal1 to Metal4 are blocked
over a bank, so the two 32-bit streams, the samples, the addresses and the
status leave the channel through the columns on either side of the banks. The
columns are kept free of cells by placement blockages from x 10.08 to 170.48
and from 875.97 to 1,037.28 um, beside each bank (y 1,275.20 to 1,514.97 and
1,558.70 to 1,791.72). ``u_profile`` stands in the south-east corner with its
pins toward the squarer. The top's three macros lie along its south core edge
under the slices, pins facing north into the logic strip.

Read pipeline
-------------

The slack of each stage is the worst over its registers or macro pins in the
``func`` mode of the slice's sign-off in run ``rel1``, setup at the
slow corner and hold at the fast corner, both with extracted parasitics and
5% OCV. A register's scan input is left out, so hold is that of the
functional path.

===== ========================================= ============ ==========
cycle stage (endpoint)                          setup (slow) hold (fast)
===== ========================================= ============ ==========
0     read address register (``bank_addr``,     +4.24 ns     +0.26 ns
      ``bank_en``), from the slice control
1     addressed bank samples the address        +6.10 ns     +0.18 ns
      (``B_ADDR``, ``B_MEN``, ``B_REN``)
2     bank output register (``bank_out``), from +0.40 ns     +2.23 ns
      the bank's ``B_DOUT`` with no logic
3     select register (``main_word``; the       +4.64 ns     +0.25 ns
      prefetch stream's ``pre_word``)           (+4.22 ns)   (+0.25 ns)
4     delay-line head (``main_head``)           +6.61 ns     +0.14 ns
===== ========================================= ============ ==========

Stage 2 is the slice's worst setup path. The bank's read output at the slow
corner takes most of the period, which is why nothing stands between the
bank pins and ``bank_out``.

Measured latencies
------------------

================================ ============ ===============================================
figure                           measured     run
================================ ============ ===============================================
read latency, address register   4 cycles     unit bench ``tb/run_bench.sh chipbuf`` at commit
to delay-line head                            ``fb876d9``, before the release run: 8,670 reads
                                              on the main stream, all 4 cycles
read latency in the full design  4 cycles     top bench ``test=workload`` with the read probe
                                              (``make check-latency``) at commit ``fb876d9``,
                                              before the release run: main and prefetch
                                              stream of each of the four slices, every read
                                              at its head after 4 cycles and no other
                                              latency fitting
cycles per search (256           4,096        top bench ``test=workload`` in both sign-offs
hypotheses, four antennas)                    of run ``rel1``, ``FIGURE search_cycles 4096``
                                              over 5 intervals, 8 passes; the same on the
                                              final netlists
================================ ============ ===============================================

Both meet the original specification: a buffer read reaches the delay-line
head 4 cycles after its address, and one search takes 4,096 cycles.
The two latency rows are not yet from run ``rel1``, whose ``make
check-latency`` had not run when this was written. The RTL is the same
frozen RTL in both.
