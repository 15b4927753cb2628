Release run (rel1)
==================

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of
commit ``fb876d9`` with an empty ``build/``, one call from 16:45 to
20:58 (15,160 s) UTC, not stopped or repeated. Once the slice's own ``signoff run``
had passed, ``signoff run --release`` (3 cores each) ran on both levels in
the same clone, beside make's run of the top. The top's layout is the same as
run ``pass5``'s (same flow, same slice results, 8 threads), so the paths and
antenna figures of *Fifth pass* hold for it.

Results
-------

``make signoff`` ended with ``make signoff: failed: check-antenna-top``
(exit 2). Every other step passed:

=========================== ====================================================
check                       result
=========================== ====================================================
slice ``signoff run``       SIGNOFF PASS: setup +0.405 ns, hold +0.029 ns
slice ``--release``         SIGNOFF PASS
top ``signoff run``         SIGNOFF PASS: setup +0.510 ns, hold +0.062 ns,
                            DRC with the extra rules 7,630 s
top ``--release``           SIGNOFF FAIL on ``record`` only
flat timing                 pass: setup +0.405 ns, hold +0.029 ns
utilization                 pass: 56.4%
channels                    pass: 19.68 to 20.16 um
IR sum                      pass: VDD 1.36 mV, 0.11%
scan shift                  pass: slice 4 chains, top 20
four-state reset            pass at both levels and on the slice netlist
memory check                pass
read latency                pass: 4 cycles in all 9 figures
strict antenna, slice       pass: no item
strict antenna, top         fail: 240.5 against 220 (SRAM ``A_ADDR[0]``)
slice inner antenna ratio   pass: 99.28 at most, limit 100
self-tests                  each check refused its bad input
=========================== ====================================================

Sign-off of the slice, from its report::

    SIGNOFF PASS mps_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    (--release) SIGNOFF PASS mps_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the top::

    SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 7630 s
    (--release) SIGNOFF FAIL mps_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's release run failed only its ``record`` check. It compares the
run's figures with ``runs/signoff.csv`` as committed, which still held run
``pass4-clean``'s top (setup +0.020 ns, 5,178 excepted endpoints), while
make's own top run, which records the new figures, was still running beside
it::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 5170, recorded as 5178 (within 0.02)
            fail setup_slack_ns: 0.50999, recorded as 0.020195 (within 0.174)

The slice's release run started after the slice's recording run had
finished, and passed. A release run belongs after the recording run, on a
commit that holds its figures. The release DRC of the top left out the
kit's extra rules ("this is a release of over 10,000 cells"); make's own
top run ran them.

The strict antenna check on the top failed at the gate behind the SRAM
``u_decoder/u_context/u_mem`` pin ``A_ADDR[0]`` (240.5 against 220), as in
run ``pass5``. The ECO's antenna margin of ``fb876d9`` did not act on the
kit's cumulative ratios. Commits ``8751f86`` and ``bf741da`` fix that
(*Fifth pass*).

.. image:: pictures/rel1_top_overview.png
   :width: 640

.. image:: pictures/rel1_slice_final.png
   :width: 300

Worst top paths at sign-off (func, slow) beside the flow's figures, from
``make worst-paths-top`` on run ``pass5``, whose top is this run's::

     sign-off    flow    gap  endpoint / startpoint / crossing
        0.510   0.989  0.479  u_peak_select/list_value_q[3][24]$_DFFE_PP_/D from u_profile_sum/cp_rd_data[1]$_DFF_P_/Q; longest net 878 um, fanout 8
        0.517   0.995  0.478  u_peak_select/list_value_q[3][27]$_DFFE_PP_/D from u_profile_sum/cp_rd_data[1]$_DFF_P_/Q; longest net 878 um, fanout 8
        0.536   1.011  0.475  u_peak_select/list_value_q[3][25]$_DFFE_PP_/D from u_profile_sum/cp_rd_data[1]$_DFF_P_/Q; longest net 878 um, fanout 8

Run ``rel2``
------------

The same call from a fresh clone of commit ``bf741da`` (the ECO's antenna
rounds at a cumulative limit of 100, then at the rule), started at 18:03 UTC
beside run ``rel1``. When this record was written its slice had passed
sign-off and its top was in sign-off. Its top ECO ended with no net over the
rule in OpenROAD, and its strict antenna check (run in the background of
``make signoff``) no longer finds the SRAM gate, but finds a new one::

    antenna: 12 items, worst readable ratio 1675.7, 12 over 220 or unread
    ANTENNA FAIL

The gate is ``load_slew13535`` (``sg13g2_buf_1``) at (52.9, 308.5) um in the
strip, on net ``net13531`` from ``wire13536`` to ``u_slice0/smp_i[7]``. The
item is on Metal2 (ratio 1,675.0, diode reached from Metal3). In the slice,
``smp_i[7]`` carries about 302 um2 of Metal2 that reaches the slice's own
gate only over Metal3, so the slice's own check and ``make
check-antenna-inner`` see no unprotected gate on it, and the top's checker
reads the pin without that metal (Metal2 ratio 3.21). Run ``rel1``'s strict
check had no item on this net, whose top wiring differs there.
What stands open is the slice's metal behind each pin as seen from outside:
a diode inside the slice at each input pin, or the partial metal area in
the abstract with a checker that reads it.
