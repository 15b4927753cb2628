Verification notes
==================

The top-level testbench checks the design at its ports, and sign-off runs it
on the RTL, on both levels' netlists and with every drawn mutant. Two things
cannot be judged from the ports: the buffer read latency inside each slice,
and whether a mutant that no run catches could be caught at all.

Read latency
------------

A buffer read must reach the delay-line head 4 cycles after its address
register takes it (the plan, section *Slice*). We measure it twice.

The unit bench of ``mps_chipbuf`` drives both read streams directly and
counts the cycles from the edge that loads the address register to the edge
that brings the word to ``main_head``. It fails when any read of the main
stream takes other than 4 cycles.

In the top-level bench a read probe is bound into each of the four slices.
It follows every read of both streams from ``u_chipbuf.bank_addr`` to its
head: ``main_head`` for the main stream and the newest word of the shadow
line for the prefetch stream. It keeps its own copy of both banks from their
write ports, so it knows the word that each read must return. It leaves
out a read whose row was last written less than 3 core cycles before the
read's address edge, or later, because such a write races the read. A read
that is not at its head 4 cycles after its address edge fails the run at
once. At the end the probe also requires that exactly one latency from 1 to
8 cycles fits every read, and prints it in the workload run.

The probe reaches inside the design, which sign-off's bench rules forbid,
and its names would not exist in the netlists that the same bench also runs
on. It is therefore a file of its own (``tb/mps_read_probe.sv``) that only
``tb/run_bench.sh`` and the self-test compile with the bench.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - measured by
   * - ``read_latency_cycles``
     - 4
     - unit bench, main stream
   * - ``read_latency_sliceN_main``
     - 4
     - workload run, slices 0 to 3
   * - ``read_latency_sliceN_prefetch``
     - 4
     - workload run, slices 0 to 3

``make check-latency`` runs the unit bench and the workload run and fails
unless all nine figures are 4. ``make check-latency-selftest`` applies a
patch that adds one register to the main stream, and both benches must
refuse it.

Split sample reset
------------------

The run ``epoch_split`` needs a sample reset that reaches one slice just
before a core edge and the other three just after it. The ports of
``mps_top`` cannot give this, because one synchronizer in the top drives the
reset of all four slices. ``tb/mps_reset_skew.sv`` holds the chosen slices'
``rst_sample_n`` low 0.6 ns ahead of the top's port, and reads back the four
slice epoch counts so that the run can tell that the reset did split them.
Like the read probe it reaches inside the design, so only
``tb/run_bench.sh`` builds it in, and ``epoch_split`` is not one of the
sign-off runs in ``designs/mps_top.json``.

Mutant survivors
----------------

Sign-off's mutant check left five survivors in the slice's draw (run
``rel16``, the same five as in run ``pass4-clean``) and four in the top's
(``signoff run --only lock,design,bench,coverage,mutants`` on commit
``a8dbd2d``'s RTL and bench). None of them can be caught by a bench at the
top's ports. Four cannot be reached by any input, two are undone by the
reset before it ends, and three change a signal inside the design in cycles
in which nothing at the ports depends on it.

The top's draw on the repaired scheduler first left two more, and each got
a test. With the read-out register dropped from the last pass's guard
(draw 26), ``backpressure`` now holds a last pass behind a waiting read-out
(``tests/cases/bench_readout_full.patch``). With slice 2's first
synchronizer stage of the running flag held at 1 (draw 19), that slice
judged windows from its cleared chip count during a sample reset, and
``sample_reset`` now sends a search with a window start of 9,000 during a
long sample reset and requires it to wait until the release. Forced in a
trial run, that stage gave ``BENCH FAIL at cycle 19327: report
2f04000000000005 during the sample reset: every window must wait until the
reset ends``. Neither survives the draw on commit ``a8dbd2d``.

.. list-table::
   :header-rows: 1
   :widths: 6 26 14 54

   * - draw, #
     - change
     - outcome
     - reason
   * - slice 8
     - ``u_dump.u_gate_bin`` enabled in every cycle
     - not observable at the top
     - ``res_bin`` then reloads in every cycle, but in a cycle with
       ``res_bin_valid`` it takes the same bin as before. The top uses
       ``res_bin`` only in the pair sums of the cycle after a valid bin
       (``u_profile_sum`` writes the sum only under ``sum_valid_q``), so
       only a bench at the slice's own ports could see it.
   * - slice 19
     - ``u_ctrl.line_load`` without reset
     - undone in reset
     - The register still loads ``main_active & (main_index == 3)`` at
       every edge, and ``main_active`` is 0 during the reset. A core reset
       lasts at least two core cycles, so ``line_load`` is 0 before the
       reset ends, and until then every register that it feeds is in reset
       itself.
   * - slice 30
     - ``last_busy[1]`` also cleared when half 0's last pass ends
     - unreachable
     - ``last_busy[1]`` is set when the last pass of a half-1 search is
       accepted. The passes of a search run in order, so the last write of
       the search before it comes at least six passes earlier, and no
       half-0 search can end while the flag is set.
   * - slice 98
     - ``u_ctrl.line_index`` without reset
     - undone in reset
     - Every use of ``line_index`` is gated by ``line_run``, which is
       reset, and ``line_run`` rises only at ``line_load``, which also
       loads ``line_index`` with 0.
   * - slice 108
     - ``u_dump.profile_en`` high in every cycle without a second-dump
       read
     - not observable
     - The extra accesses are reads, since ``profile_wr`` is unchanged, so
       the profile never changes. Their data passes through
       ``profile_out`` in cycles in which neither the read-modify-write
       (which takes it three cycles after its own read) nor ``res_bin``
       (loaded only under ``readout_pipe[2]``) takes it.
   * - top 3
     - bit 30 of ``list_value_q[i]`` read as 0 in the peak list's compare
     - unreachable
     - A mixer output is at most 256 in magnitude, so a dump power is at
       most 2^32, a slice bin (two dumps, shifted right by 3) at most 2^30,
       and a combined bin (four slice bins, shifted right by 2) at most
       2^30. Reaching 2^30 needs I = Q = -128 on every sample in step with
       the code, which a scrambling code never allows. The full-scale case
       gives the largest bin, 1,065,043,342, with bit 30 clear.
   * - top 92
     - ``u_dll`` leaves COMPARE without ``loop_acc_valid``
     - unreachable
     - The loop accumulator is read at the slot's start, behind at most
       four assignment writes and one loop write, while COMPARE comes
       after the slot's 258 chips and the squarer. The empty walk after a
       core reset ends before any finger exists.
   * - top 102
     - ``u_slice2.u_dump.readout_side`` reloaded during a read-out
     - unreachable
     - The scheduler raises ``ctl_readout`` only with ``readout_busy`` low
       and ``rd_free`` high, and both need the 256th bin to have arrived
       from every slice. By then every slice's read-out has ended.
   * - top 107
     - ``u_slice2.u_ctrl.sts_ready`` held high
     - not observable
     - A slot starts on the AND of the four ``sts_ready`` flags. They
       depend only on the broadcast ``ctl_*`` inputs and the shared core
       reset, so the other three slices always give the value that slice 2
       should give. The scheduler's own check that the flags agree is an
       assertion, which the mutant runs leave out.

The blocked move
----------------

The case ``blocked`` comes from the model like every other case. A search
assigns a finger at most to position 510 and a slot moves it by one quarter
chip, so it takes about 520 tracking slots. User 25's finger follows a
ladder of five paths one chip apart whose windows climb 19 quarter chips at
a time, steps from 1022 to 1023 with move 1, and is then pulled later twice
more. User 26's finger walks from 2 to 0, the last step with move 3, and is
pulled earlier twice more. The run compares every report with the model's
and then checks the log itself. It asks for at least one move 2 at 1023 and
one at 0, each with the accumulator 0 and the position of that finger's
previous report, and for an ordinary step onto the end of the range. The
TRACK checker of every run accepts move 2 only with status 0, accumulator 0
and position 0 or 1023.

The run is about 290,000 core cycles and takes 7 to 14 s in Verilator.

``make bench-selftest`` runs it on a copy of the RTL whose ``mps_dll`` reports
move 0 for a refused move, as release 1.1 did
(``tests/cases/bench_dll_unblocked.patch``), and it must fail. It fails at
user 25's first refused move::

    test=blocked on bench_dll_unblocked.patch: BENCH FAIL at cycle 286377: report 3640ffc000000000 mismatch, expected 3640ffc100000000

Sample-epoch runs
-----------------

``epoch_last_pass`` feeds 2,648 chips, searches user 0 over a window that
runs through buffer address 0, and gives a sample reset 40 cycles into the
last pass, with the samples flowing again from the fourth ``clk_sample``
edge after the release. It expects exactly the EVENT, user 0's DONE with
status 2 and 8 passes and the DONE status 2 of a second search queued
behind, with no PEAK. A fresh CONTEXT for user 0 in the new epoch must then
give no TRACK report, which shows that no finger was assigned; the same
steps after a search in the new epoch give four. Two more placements put the
reset just after the last pass (samples held off for 600 cycles) and before
the last pass has started.

These placements all find the read-out issued. A last placement holds
``rpt_ready`` low from the first PEAK of three back-to-back searches, so that
both combined-profile halves stay busy and the third search's read-out waits
in the scheduler, and gives the sample reset 100 cycles after that search's
last pass has run. With PEAK and DONE reports of the first two searches left
aside, it expects the EVENT, the third search's DONE status 2 with 8 passes
and the DONE status 2 of a fourth, queued search, in that order. The first
two must still end with status 0, 16 peaks and 8 passes, the third may give
no PEAK, and a fresh CONTEXT afterwards must give TRACK reports for the
second search's user and none for the third's.

``epoch_split`` gives a core reset alone and then a sample reset that reaches
one slice 0.6 ns before the first ``clk_core`` edge at which the slices'
synchronizers sample, and the other three after it, once with slice 1 early
and once with slice 0 early. It checks that the four slice epoch counts did
split, and that the search after each reset ends with status 0 after 8
passes. A further sample reset of ordinary timing must give exactly one EVENT
with the next epoch number.

The ``backpressure`` run holds ``rpt_ready`` low from the first PEAK for 26
passes over four searches of one context, so that the third search's read-out
waits in the scheduler's read-out register while the fourth is ready for its
last pass. Every search must then end with status 0, its own user and number
and the first search's peaks, and the DONE reports must come in search
order. With the last pass allowed to start while the register is full
(``tests/cases/bench_readout_full.patch``) it fails::

    test=backpressure seed=1 on bench_readout_full.patch: BENCH FAIL at cycle 176120: DONE 2302100000000004 of search 4, but search 3 has not reported

It leaves out the other half of that guard, a read-out issued but not yet
begun while a last pass waits.

Both epoch runs fail on the scheduler's earlier rules. ``make bench-selftest``
applies each rule as a patch and requires the failure that the runs gave on
the RTL before the repair, and a third patch drops only the waiting
read-out's retirement::

    test=epoch_last_pass on bench_epoch_waiting.patch: BENCH FAIL at cycle 116303: PEAK 158077000033b625 of search 2, whose read-out had not been issued
    test=epoch_last_pass on bench_epoch_open.patch: BENCH FAIL at cycle 26859: DONE 2002100000000000: a sample reset 40 cycles from the start of the last pass must retire the search with status 2 after 8 passes
    test=epoch_split on bench_epoch_agree.patch: BENCH FAIL at cycle 6381: DONE 20cc000000000000: a search after a sample reset with slice 1 early must end with status 0 after 8 passes

What the runs leave out: a search whose read-out has begun is seen to
complete only in the held placement, where the reset comes after its read-out
has run, and the place of its reports among the EVENT and the status-2 DONE
reports is not checked. The held placement tries one reset delay only. The
pass counts of the searches queued behind are not checked, no later search
reuses the half that a dropped read-out freed, and the split searches' peaks
are not compared with the model. Their placements follow the present pass
timing (the first pass starts 41 cycles after the SEARCH word, each pass
takes 512 cycles). The split is confirmed by the count check whatever the
timing, the last-pass placements are not. ``epoch_split`` runs on the RTL
only, from ``tb/run_bench.sh``, because its reset skew reaches inside the
design. ``epoch_last_pass`` is one of the sign-off runs, so gatesim also runs
it on both netlists.
