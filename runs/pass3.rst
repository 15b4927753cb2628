Third pass: sign-off ECO, the top routed (pass3)
================================================

Both levels from the frozen RTL (commit ``8719e94``) on the freeze outlines,
8 threads throughout. The slice is run ``pass2``'s layout up to routing, with
a new ECO stage in its final step. The top has ``u_cprofile`` moved to the
strip's west end, is routed and gets its own ECO.

Slice ECO
---------

Run ``pass2`` missed two sign-off checks on the slice. The read-address
gates (``u_chipbuf/_462_`` and eleven more, all ``sg13g2_o21ai_1``) sit south
of ``u_bank1`` at y = 1,255 um and drive their registers in the read channel
at y = 1,535 um. The bank blocks Metal1 to Metal4 over x = 180 to 866 um, so
the routes go round it, and the weak gates gave up to 3.705 ns of slew at the
slow corner against 2.507. Five clock sinks hung far out on leaf nets (for
example ``u_ctrl/u_sync_count/sync_out[7]``, 330 um from its level-5
buffer), with 180.7 ps of clock slew at the typical corner against 150.

The flow's ``repair_design`` never saw the slew misses, because it judges a
net by its own estimate of the wire, which is the straight line through the
bank. The final stage now runs ``flow/common/eco.tcl`` on the routed
database, with parasitics extracted from the routed wires
(``flow/common/eco_extract.tcl``):

- a buffer (``sg13g2_buf_8``) beside the far sinks of each clock net whose
  sinks are over 0.15 ns at the slow corner;
- ``repair_design``, then a buffer beside the driver of each data net whose
  extracted slew is over 1.8 ns;
- hold repair to the flow's 0.05 ns margin, then setup repair;
- legalisation of new and resized cells only, and detailed routing of the
  nets they touch.

From the ECO's log::

    ECO before: worst clock-sink slew 0.2067 ns at u_ctrl/u_sync_count/sync_out[7]$_DFF_PN0_/CLK, 5 sinks over 0.15 ns
    ECO clock: 4 sinks of clknet_3_0__leaf_clk_sample_regs get eco_clkbuf_0 at (462.5 1530.9)
    ECO data: u_chipbuf/_019_ (1 loads, driver u_chipbuf/_462_/Y) gets eco_databuf_1 at (463.2 1255.0)
    [INFO RSZ-0032] Inserted 111 hold buffers.
    ECO: 132 new, resized or moved cells; wires of 130 nets removed for routing again
    [INFO DRT-0199]   Number of violations = 0.
    ECO after: worst clock-sink slew 0.1407 ns at u_chipbuf/wr_count[5]$_DFFE_PN0P_/CLK, 0 sinks over 0.15 ns

Two tool faults came up on the way. With ``global_route -start_incremental``
and ``-end_incremental`` round the edits, or with a full global route, the
detailed router stopped on 14 nets that the ECO never touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1021.765, 202.55) end=(1022.4, 204.12), layer Metal2 on net net518

The stored wires were orthogonal when read with ``odb::dbWireDecoder``
straight after ``read_db``, and were not once OpenRCX had extracted them in
the same session. The extraction re-encodes the wires, and the router
misreads those that end on an extended point at a pin. The extraction
therefore runs in a session of its own and the ECO only reads its SPEF.

=========================== ================== ==================
slice figure                ``pass2``          ``pass3``
=========================== ================== ==================
cells after routing         30,049             30,269
cell area                   649,851 um2        652,573 um2
utilization                 56.4%              56.5%
router violations           0                  0
sign-off setup / hold       +0.410 / +0.016 ns +0.401 / +0.040 ns
max slew, slow corner       3.705 ns (24 pins) passes
clock slew, typical         180.7 ps (5 pins)  119.3 ps
mutants (all, control)      83.3%, 90%         90%, 90%
IR drop, VDD                0.048%             0.049%
power                       38.7 mW            38.7 mW
verdict                     SIGNOFF FAIL       SIGNOFF PASS
=========================== ================== ==================

The full ``signoff run signoff/mps_slice.toml --record`` took 27 minutes
with 6 cores, of which DRC was the longest check (1,627 s). The own checks
on the routed slice pass: the scan shift of its four chains, the four-state
reset simulation of the final netlist and the memory check. The utilization
check fails by 0.02 points (56.52% against 56% within 0.5), from the ECO's
111 hold buffers; the outline stays as frozen and the miss is listed.

.. image:: pictures/pass3_slice_final.png
   :width: 260

Top floorplan and routing
-------------------------

In run ``pass2`` global routing left 12 to 23 of overflow at the north-east
corner of ``u_cprofile`` (x = 1,209 to 1,231 um, y = 194 to 316 um), where
everything crossing from the strip's west part to the east must pass over
the SRAM on Metal5 or through the 111 um above it. ``u_cprofile`` now stands
at the strip's west end with ``u_context`` (64 um high) beside it, and the
west pins enter above it (y = 222 to 318 um). Nothing crosses the SRAM any
more.

=========================== ================== ==================
top figure                  ``pass2``          ``pass3``
=========================== ================== ==================
global routing overflow     12 (23 in the end) 0
setup at global route       not reached        +0.39 ns
router violations           not routed         0 (13 minutes)
=========================== ================== ==================

.. image:: pictures/pass3_top_routing.png
   :width: 600

The flow's final report on the routed top showed a recovery miss of 0.01 ns
(``u_rst_core_sync/release_stage[1]`` to ``u_report/queue_data[55]``) and
two hold misses, and sign-off later showed the electrical misses below, so
the top got its own ECO as well.

Top ECO, first form
-------------------

The slice's ECO took a sink's or a driver's place from its instance's origin.
For a slice pin that is the slice's south-west corner, so one buffer for the
clock pins of ``u_slice0`` and ``u_slice1`` landed half-way between the two
corners, and the detailed router stalled in its third guides-tiles iteration
(one thread, 14 GB after 25 minutes), where it was stopped. The top's copy,
``flow/mps_top/eco.tcl``, takes a pin's own place and gives each slice clock
pin its own buffer. Its run routed with no violation, and the signoff run on
it (stopped before DRC and LVS once the next layout was started) gave::

    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 19 pins over; worst slice_diode_593/A 3.365 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 23 pins over; worst wire13573/X 524.1 fF (at most 300)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.03997 ns (at least 0), u_decoder/skid_read$_DFFE_PN0P_/Q to u_decoder/skid_count[1]$_DFF_PN0_/D; 2 of 7772 endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed

``wire13573`` is a ``sg13g2_buf_1`` that the ECO's ``repair_design`` put on
``ctl_ystate[0]``, the scheduler's broadcast to all four slices, driving
1,750 um of wire to the pins of ``u_slice2`` and ``u_slice3``. The resizer
sized it by its estimate for a new net, since a new net has no extracted
parasitics, so the top's ECO no longer runs ``repair_design``. Instead it
buffers beside its driver every net whose extracted slew or load is over 85%
of its limit (sign-off's slow corner has 1.12 times the nominal capacitance),
and repairs setup to a 0.1 ns margin. The SRAM outputs over their 64 fF
(``u_cprofile`` ``A_DOUT[7]`` at 83.7 fF) and the flow's own buffers up to
7% over 300 fF came from a top flow without the slice's repair margins, so
the top now repairs to 30% under the slew limits and 20% under the load
limits as well.

Top ECO, second form, and the sign-off run on it
------------------------------------------------

With the margins, the by-margin data step (0.7 of each limit, since
sign-off's slow corner read up to 1.27 times the ECO's nominal load, for
example 318.9 fF on ``place11100/X`` against 250 fF in the ECO), setup repair
to 0.5 ns (the reset release from ``u_rst_core_sync`` runs through a chain of
eleven ``sg13g2_buf_1`` cells to 2,574 registers, and sign-off's slow corner
read it 0.33 ns slower than the ECO did) and a rerouting rule that also takes
every net whose pins changed (``repair_timing`` swaps pins and removes
buffers, which left two nets open in the form before it), the top's
``signoff run`` passed every timing, electrical and layout check that it
reached::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          4 of 6 items passed
            fail registers: 940 of 3672 registers' next states differ from the RTL: u_finger_mgr.asg_valid, ...
            fail macros: 8 of 1068 macro inputs differ from the RTL: u_slice3/ctl_readout, u_slice3/ctl_track, ...

The final netlist had ``u_peak_select/state_q[0]`` to ``[4]`` where the RTL
declares a 3-bit state, and ``u_scheduler/slot_state`` likewise: Yosys had
recoded the enumerated state machines, and the comparison matched neither
the state registers nor most of what they feed. The same netlist passed the
bench (``gatesim``) and the comparison with the synthesized netlist
(``equiv``). The top's synthesis now keeps every state register in its RTL
encoding (``flow/mps_top/synth_canonicalize.tcl``).

A DRC run of the sign-off tool on the layout before that one (the first
form of the ECO) found 19
``TM2.bR`` errors and one ``M3.d``. ``TM2.bR`` wants 5 um beside a TopMetal2
line over 5 um wide for a parallel run over 50 um, and signal wires ran 3.9
um beside the top's 6 um straps at y = 307 um, a rule that the router does
not know. A global-routing trial with TopMetal2 closed to signals routed with
no overflow (TopMetal2 demand 3,560 moved to Metal3 and Metal5), so the top
now routes signals on Metal2 to TopMetal1 only. The ``M3.d`` error sits at a
scan output of ``u_slice0`` at (89.67, 322.04) um, just inside the slice's
edge.

Top, final run of the pass
--------------------------

The top from synthesis again with the state registers in their RTL
encoding, and routed with TopMetal2 closed to signals: global routing with
no overflow (setup +0.23 ns at global route), detailed routing with no
violation. Its ``signoff run`` passed everything up to DRC, with the RTL
comparison now passing (7 of 7 items), but for one slew miss: a sample-bus
net from the west input registers to ``u_slice3/smp_q[6]`` ran 3,050 um from
the one buffer beside its driver::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst slice_diode_713/A 2.593 ns (at most 2.507)

The top's ECO now also gives the loads more than 1,000 um from their driver a
second buffer half-way to them (128 such nets in this layout, most of them
broadcasts to the slices). The final stage was run again on the same routed
database, and the sign-off run below is of that layout.

``signoff run signoff/mps_top.toml --record`` on it (14 cores)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed

DRC had reported one item from the decks that had finished, ``M3.d`` in
``extra5``, with ``extra0`` and ``extra4`` still running, when this record
was written; the run's verdict is therefore not recorded here.

The TopMetal2 spacing errors are gone. The ``M3.d`` item (Metal3 area under
0.144 um2) sits inside ``u_slice0`` above its ``ctl_xstate[12]`` pin, at
(197.19, 322.04) to (197.76, 322.24) um. The slice's own GDS and the top's
GDS both draw that piece as (197.19, 322.035) to (197.905, 322.245) um,
0.146 um2, while the copy that sign-off checks (``drc/checked.gds`` of the
run) has it 0.145 um shorter, 0.114 um2. That copy holds 52 cells, with the
vias flattened, so a via cell of the slice's that shares its name with one
of the top's but not its shape would give this. The cause is not yet proven,
and the item stays open.

Own checks on this layout: the scan shift of all 20 chains passes
(``make check-scan-top``, with the slices' netlists), the channels are 19.68
to 20.16 um (``make check-channels``), and flat timing on both levels' final
netlists and sign-off parasitics passes with setup +0.036 ns (func, slow)
and hold +0.029 ns (fast), the worst hold path from
``u_slice1/u_dump/res_bin[0]`` to the top's ``res_bin[32]``. The stricter
antenna check (``make check-antenna-top``) fails: the input buffers behind
``u_slice1``'s pin at x = 1,228 um and ``u_slice2``'s at x = 2,376 um see
Metal3 ratios of 1,636 and 264 against 200, because the top's diodes beside
those pins join the nets only above Metal3.

=========================== =========================
top figure                  ``pass3``
=========================== =========================
cells after routing         27,727 (21,813 without buffers)
global routing overflow     0
router violations           0
setup / hold (sign-off)     +0.036 / +0.044 ns
flat timing setup / hold    +0.036 / +0.029 ns
=========================== =========================

.. image:: pictures/pass3_top_final.png
   :width: 600
