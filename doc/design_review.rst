Design review
=============

The plan was reviewed against the requirements before design work started,
and again after the specification was written. Each row gives the failing
case, its severity, the fix and the test or run that covers it. Bench runs
are named by their plusargs (``+test=NAME``) in ``tb/mps_tb.sv``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Fewer than 32 hypotheses per pass: a 256-hypothesis search takes 10
       passes (5,120 cycles) at 28 and 11 at 24, over the 4,096-cycle goal.
     - high
     - ``HYP_PER_PASS`` is 32, the only value within 24 to 40 that divides
       256 hypotheses into whole passes; the goals bound both cycles per
       search and cycles per pass.
     - bench run ``workload`` (``FIGURE search_cycles``, ``search_passes``)
   * - 2
     - The shadow line's 512 bits plus head, samples and control (about 580
       nets) cannot cross the 214 um gap beside ``u_bank1``.
     - high
     - The shadow sits in the array beside the delay line and is fed by the
       prefetch stream's 32-bit register, so about 100 nets cross.
     - slice global route (*First full pass, slice global routing*): about
       100 nets cross the banks. They needed a cell-free column on each side
       of the centred banks; run ``pass2`` routed with no overflow.
   * - 3
     - The second dump's read-modify-write needs two profile accesses per
       cycle on a single-port macro.
     - high
     - The dump chain shifts every second cycle for the second dump, reads
       and writes alternate, 96 port cycles per pass.
     - every search run compares peak values with the model (``workload``,
       ``order``)
   * - 4
     - A context write overtakes a queued search, so both searches run on
       the later context.
     - high
     - A search carries the context copied when its packet is decoded.
     - bench run ``order`` (case ``order``)
   * - 5
     - Long report backpressure lets the writer overwrite a queued window,
       which then never becomes present; a stopped antenna holds all four
       slices.
     - high
     - Window check answers waiting, present or lost with a guard of 80
       chips; lost or timed-out slots retire with an error report.
     - bench run ``windows`` (overwritten window, stopped antenna)
   * - 6
     - A sample reset between passes splits a search across two sample
       epochs.
     - high
     - Sample epoch recorded per search; a changed epoch retires the search
       with a lost-samples report.
     - bench run ``sample_reset``
   * - 7
     - A core reset in mid-packet makes the decoder take a payload word as a
       header.
     - medium
     - Header flag in every command word; the decoder drops words until a
       header after reset.
     - bench run ``core_reset``
   * - 8
     - A 0 shifted into a slice's reset release register clears the chain in
       shift mode.
     - medium
     - ``test_mode`` bypasses every reset synchronizer and release register;
       none is in a chain.
     - scan shift simulation of every chain (``make check-scan-slice``
       and ``check-scan-top``, both passing on the routed netlists of run
       ``pass3``: 4 slice chains, 20 top chains)
   * - 9
     - A registered ``rpt_ready`` repeats a report.
     - medium
     - ``rpt_ready`` drives the output registers' load enable through one mux
       level.
     - bench run ``backpressure`` (ready toggling every cycle)
   * - 10
     - A local-maximum peak rule drops a path (bins 10, 12, 14 at 50, 60,
       70).
     - low
     - Exact greedy masking, finished within 4,096 cycles per search.
     - model unit test and case ``peaks`` in bench run ``order``
   * - 11
     - Accumulator and profile widths overflow at full scale.
     - low
     - 18-bit accumulators; each dump power is shifted right by 3 before the
       slice adds it, and the top shifts the four-antenna sum right by 2.
     - case ``fullscale`` in bench run ``order``; model unit test
   * - 12
     - A window that crosses a 38,400-chip frame edge correlates the wrong
       code after the edge.
     - medium
     - Controller rule in the interface specification (windows inside one
       code frame).
     - documented controller rule; no test

Second review
-------------

A second reading of the plan found five more cases. They were settled in the
specification before the RTL was written, so each is built in.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The context has no frame parity. A window starting on an odd code
       chip would pair chips with the wrong c2 value, and a model seeded from
       the same context would repeat the error.
     - high
     - Controller rule: the context's state and window start belong to an
       even chip (and a pilot symbol boundary). The model's unit test builds
       the code independently from frame chip 0, and the cases generate their
       signals that way.
     - model unit test of the code generator; every case
   * - 14
     - A search queued before a sample reset runs afterwards on new samples
       without an error, and so does a context written before the reset.
     - high
     - Every queued search records the epoch at decode and is retired on an
       epoch change; per-user context valid flags are cleared by the change.
     - bench runs ``sample_reset`` and ``track_epoch``
   * - 15
     - Nothing starts a tracking slot or moves its window forward, so a
       tracked finger would be measured on the same chips again and again.
     - high
     - A context write permits one tracking slot per assigned finger of that
       user; the permission is spent by the slot.
     - bench run ``track``
   * - 16
     - A DLL result could be applied to a finger that was reassigned during
       its tracking slot.
     - medium
     - The result of a slot whose entry is reassigned in flight is dropped
       (TRACK status 5, no table write).
     - bench run ``collision``
   * - 17
     - A tracking slot on an odd start tap needs tap 4, which sits in a
       gated correlator.
     - medium
     - Only correlators 5 and up are gated in tracking slots; dumps 1 to 4
       are returned for an odd start tap.
     - bench run ``track`` (odd and even positions)
