Control path
------------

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
reports the window present and ready and all four epochs agree with slice 0's.
It is retired with status 1 as soon as any slice reports the window lost, and
with status 3 once it has waited ``WAIT_TIMEOUT`` cycles. A window that is
present while the slices disagree on the epoch counts as waiting.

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

The current epoch is slice 0's ``sts_epoch``. When it changes, the scheduler
pulses ``epoch_change``, which clears the context valid flags in the decoder
and all 256 permissions. One EVENT cause 1 is sent for each change, with the
new epoch, before any other scheduler report. A search in the queue whose
recorded epoch differs from the current one is then retired at the head with
DONE status 2 and the number of passes it has started, one by one in queue
order. This covers the running search, which is still the head, and every
queued one. A search whose last pass has started is not retired and completes
through the result path.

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
sample inputs (one stage)    clk_sample   synchronized sample reset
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
