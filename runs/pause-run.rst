==========================================
Full run to sign-off (run pause)
==========================================

Run ``pause`` is ``make signoff`` of ``27209a9`` from an empty build folder.
The RTL change (``303242f``, with a comment corrected in ``27209a9``) mends two
defects, and the flow is that of run ``mend`` (``mend-run.rst``) unchanged. It
gave **SIGNOFF PASS** for ``clic``, 29 checks passed and none failed or open,
and the project's own checks pass on its final netlist.

The defects and the tests that show them:

* Traffic that came back after a pause was judged against the last symbol
  before it. After 8 to 15 slots every record of the new slot was stale, and
  after 16 slots the new slot kept the old anchors. The sequencer now counts
  the cycles without a received beat. After 2\ :sup:`20` − 1 of them it drops
  the current symbol and the estimates, and the parser empties the records it
  took before then (doc/plan.rst, Grid slots).
* A status clear on its way when a core reset came was captured a second time
  after the reset, and cleared the events that followed it. The handshake
  receiver now raises its acknowledge in reset and drops it only once the
  request is low, so a word under way at a reset is taken before it or not at
  all.

The tests are outside the signed-off bench, whose twelve runs are the most
that sign-off allows. Each fails on the RTL of ``412e2d6`` and passes on
``27209a9``:

============================== ================================================= ==========================
test                           on 412e2d6                                        on 27209a9
============================== ================================================= ==========================
``make bench-pause``,          fails: the record of {13,2} discarded as stale,   passes, 0 errors (28 s)
``pause_records`` (5,000,000   {13,2} late and {13,3} without estimates on
cycles without a beat)         every RE
``make bench-pause``,          fails: all 3,072 REs of {3,5} cancelled with      passes, 0 errors (44 s)
``pause_estimates``            8 ms old anchors, without a flag
(8,000,000 cycles)
``make bench-clear-reset``,    fails: 20 of the 40 status reads give 0x01 for    passes, 40 of 40 reads
``clear_reset`` (40 core       0x03                                              give 0x03
resets across a clear's
transfer)
============================== ================================================= ==========================

The signed-off bench, ``make bench-layers4``, ``make bench-random-start`` (48
of 48 seeds) and the mutant proofs pass on the new RTL as before. CI of
``ebc03c5`` (the RTL of ``27209a9`` with the tests, the model's rules for them
and the documents) passed 13 of 13 steps in 55 min, beside this run.

How it ran
==========

One ``make signoff`` in ``/work/main``, 17:34 to 21:12 UTC (stage times from the
logs and the files' dates, to the minute), ORFS on 8 threads and sign-off on 8
jobs, from an empty build folder, with nothing stopped or restarted by hand.

============================== ========== ============ =======================================================
stage                          elapsed    peak memory  result
============================== ========== ============ =======================================================
synthesis                      7 min      1.2 GB       132,771 cells, SLVT 17.7%
floorplan                      3 min      1.4 GB       frozen die 190.94 x 305.64 um
placement                      31 min     2.5 GB       WNS +7.0 ps after global placement, +15.0 ps detailed
clock tree and repair          8 min      3.1 GB       setup +11.99 ps, hold +8.01 ps, 1,391 hold buffers
global route and repair        9 min      4.1 GB       no overflow, setup +10.12 ps, 128 more hold buffers
detailed route                 36 min     39.6 GB      23,577, 1,597, 671, 6 and 0 violations
fill, final report, GDS        11 min                  routed database at 19:20
first ECO round, repair        3 min                   hold -18.1 to +8.0 ps, 135 cells added, 268 nets
first ECO round, route         34 min     39.2 GB      430, 24, 18, 1, 1 and 0 violations
second ECO round               10 min                  25 endpoints under 5 ps (parser ``tail_q``), swaps, then 13 hold buffers, 26 nets
second ECO round, route        25 min     39.2 GB      75, 8, 8, 1, 1 and 0 violations
report, GDS, clock reports     8 min                   final database at 20:40
sign-off                       27 min                  SIGNOFF PASS, 29 passed
views                          4 min                   12 views, check-views PASS
============================== ========== ============ =======================================================

From the start of make to the end of the views took 3 h 38 min. Neither ECO
route stopped on DRT-1231 this time. Memory in use (``free -m`` every 30 s)
peaked at 40.2 GB at 18:57, in the detailed route. No swap was used.

Placement came out 24 ps tighter than run mend's (+7.0 against +30.7 ps after
global placement), on a path of the output side's rotation
(``u_lane1.sum_q_c4`` to ``u_rotation.real_sum_q[32]``) that the change does
not touch. The tree's repair recovered it, and setup at sign-off is 13.6 ps
better than mend's.

Results
=======

Sign-off's figures (``build/signoff/clic/report.json``); paths through the
SRAM macros rest on their typical-only views and are estimates.

================================ ==============================================
item                             result
================================ ==============================================
setup, func                      +29.0 ps at SS, +155.4 at TT, +221.1 at FF
hold, func and shift             +14.2 ps at SS, +9.9 at TT, +5.6 at FF
                                 (``xch_tdata`` to the parser's ``tail_q``)
clock-pin slew at TT             54.8 ps (limit 60)
port registers on clk            within 24.0 ps of the mean at SS
electrical                       0 pins over in either mode
IR drop (estimate)               VDD 1.46%, VSS 1.19%
power at TT (estimate)           82.4 mW on the workload run
drc, lvs, routing                pass; 0 of 136,016 signal nets open
rtl                              7 of 7; 15 of 49,125 compare points on random cycles
coverage                         97.8% of lines, 96.3% of branches
mutants                          29 of 30, 19 of 20 (survivors 17 and 95)
gatesim                          24 of 24 items
frozen                           logic, ports, pins, pin order, outline unchanged
final netlist                    135,445 cells, SLVT 12.7%
================================ ==============================================

``flow/clock_report.tcl`` on the final database with its SPEF, against the
budget of doc/plan.rst:

============================== ============================ ==================
item                           run pause                    budget
============================== ============================ ==================
insertion of clk at SS         326.8 to 382.2 ps            at most 480 ps
register skew of clk at SS     55.3 ps                      at most 100 ps
macros against the mean        22.7 ps early to 18.2 late   40 early, 20 late
clock-pin slew at TT           54.8 ps                      at most 60 ps
hold buffers                   1,650                        3,500
============================== ============================ ==================

The hold misses that the flow leaves to the ECO rounds are again at the
exchange parser's ``tail_q`` registers behind ``xch_tdata``
(``join-run.rst``, Hold at the exchange ports). Coverage is 0.2 points of
lines and 0.3 of branches below mend's. Sign-off's bench has no pause, and its
list of uncovered points (``build/signoff/clic/coverage/uncovered.txt``)
names the pause branches of the sequencer (``clic_sequencer.sv:175``) and of
the parser's slot states (``clic_xch_parser.sv:383`` and ``408``), which only
``make bench-pause`` reaches.

Pictures of the final layout, by ``make pictures-of``: ``pause-units.png``
(cells by unit), ``pause-density.png``, ``pause-clock.png``.

Scripts kept outside the flow
=============================

``flow/hold_rc_trial.tcl`` is a trial on run join's tree database and runs at
``5ae5b6d``; this run does not use it.

Not done
========

* The exact pause threshold (2\ :sup:`20` − 1 cycles) is checked only in the
  reference model's tests. Both bench pauses are millions of cycles past it,
  and the case generator refuses any beat, reset or record within 16 cycles of
  the pause instant.
* A core reset near a pause, and ring resets during a clear's transfer, are
  refused by the case generator rather than tested. ``clear_reset`` has no
  commits.
* The DMRS part of the record time and regeneration while the core is busy
  have no test at four layers.
* ``scripts/netlist_sim.py`` (scan shift and reset simulations) still takes
  the kit's SRAM models, which OR each write into the old word. Whether either
  simulation depends on that was not looked at.
