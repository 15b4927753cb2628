Slice on the freeze outline (pass2)
===================================

The slice from the trial RTL (commit ``8719e94``) through routing, GDS, its
timing views and a full ``signoff run``, on the freeze outline of 1,047.36 x
1,803.06 um, with the flow of commit ``4dc0ed1`` (``make final-slice
abstract-slice``, 8 threads). The run before it (``pass1``) used the same
flow on the estimated outline of 1,055.04 x 1,821.96 um; its figures are in
the table for comparison.

Flow
----

========================= ====================== ======================
figure                    pass1                  pass2
========================= ====================== ======================
core                      1,034.88 x 1,799.28    1,027.20 x 1,780.38
global routing overflow   0                      0
global routing wirelength 2,163,729 um           2,220,285 um
router violations         0                      0
cells after routing       29,813 (643,027 um2)   30,049 (649,851 um2)
utilization               55.0%                  56.4%
hold buffers (tree stage) 211                    263
tree stage, setup / hold  +0.66 / +0.05 ns       +0.53 / +0.05 ns
========================= ====================== ======================

Detailed routing took 10 minutes and global routing 4. Each SRAM clock pin
got its own buffer beside the leaf buffer of its data registers::

    Macro clock: macro_clock_u_chipbuf_u_bank0_u_mem_B added on clknet_5_22_0_clk_core_regs beside clkbuf_leaf_59_clk_core_regs
    Macro clock: macro_clock_u_dump_u_profile_u_mem_A added on clknet_5_14_0_clk_core_regs beside clkbuf_leaf_75_clk_core_regs

The slice's mean clock arrival, which its timing views give the top as
clock-tree-path arcs, is 2.007 ns for ``clk_core`` at the slow corner
(nominal parasitics, no input driver), 1.227 ns typical and 0.875 ns fast.

Sign-off
--------

``signoff run signoff/mps_slice.toml --record`` gave SIGNOFF FAIL: 25 checks
passed, 3 failed. From its report::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 24 pins over; worst u_chipbuf/bank_addr[16]$_DFF_PN0_/D 3.705 ns (at most 2.507)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 180.7 ps (at most 150), u_ctrl/u_sync_count/sync_out[7]$_DFF_PN0_/CLK; 5 of 5521 pins over
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1693 s

========================= ======================
figure                    pass2 sign-off
========================= ======================
setup slack (worst)       +0.410 ns
hold slack (worst)        +0.016 ns
clock latency, clk_core   2.56 ns (slow, max RC)
clock skew                0.356 ns
port skew                 0.190 ns
power, workload           38.7 mW
static IR drop            0.048% (0.58 mV)
DRC                       0
========================= ======================

The IR drop is fed over all 41 supply pin shapes on TopMetal1 as ideal
sources (signoff's note), so it leaves out the top's grid, which is where the
3% is shared. The DRC run does not check density and treats the SRAMs as
black boxes.

The slew misses sit on the read-address and bank-enable nets. Their driving
logic was placed just south of ``u_bank1`` (for example ``u_chipbuf/_462_``
at y = 1,255 um), while the registers are in the read channel (y = 1,535 um),
so each net runs round a cell-free column, about 860 um, from an
``o21ai_1``. The flow's repair did not buffer them, with or without a 30%
slew margin. The next pass keeps that logic in the channel or adds an ECO
stage with ``repair_design`` on the routed database. The five clock pins over
150 ps at the typical corner are leaves that the tree builder loaded to the
fanout limit of 8.

Own checks on the routed slice
------------------------------

=============================== ===============================================
check                           result
=============================== ===============================================
``make check-scan-slice``       4 chains (1,783, 1,784, 1,886 and 66 flops), each shifts its pattern, PASS
``make check-reset-x-netlist``  no control output unknown in 600 core cycles after reset, PASS
``make check-utilization``      56.4% against 56%, PASS
``make check-memories``         PASS on every slice netlist and DEF
=============================== ===============================================

Not run here: flat timing and the IR sum, which need the top.
