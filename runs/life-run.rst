==========================================
Full run to sign-off (run life)
==========================================

Run ``life`` is ``make signoff`` of commit ``a551422`` from an empty build
folder. That commit is not in this history: its RTL is that of ``5517957``,
and its constraints and flow are those of ``b3c94c7``, unchanged since. The
RTL has two changes since run pause (``27209a9``), and the flow adds the ECO
rounds' changes of ``8fbe0f6``, ``c00882d`` and ``b3c94c7``. Both ECO rounds
finished with 0 routing violations, and sign-off gave **SIGNOFF PASS** for
``clic``: 29 checks passed, none failed or open (not applicable: antenna,
rebuilt, levels, faults, record). The project's own checks passed on the final
netlist (CELL LIST PASS, CHECK FLOORPLAN PASS, SCAN SHIFT PASS, XCHECK PASS),
and the views were written and passed ``check-views``.

The defects and the tests that show them:

* A pause emptied every record that the parser had taken before it, so a
  record sent early for the traffic after the pause was lost and its symbol
  was late. Since ``f63de0b`` the records stay and the first symbol after the
  pause judges them by their tags.
* Tags order records only up to eight slots apart. A record whose symbol the
  lanes never carried (a skipped symbol, or a slot that the lanes skip) stayed
  ready through a longer silence, read as ahead of the next symbols and held
  its grid slot. Their own records waited and were discarded as stale, and the
  symbol that carried the old tag 16 slots later was cancelled with the old
  record. Since ``5517957`` a record that no symbol has taken 4,000,000 cycles
  after its header reached the head of the parser's input buffer is emptied
  (doc/plan.rst, Grid slots).

The tests are outside the signed-off bench, whose twelve runs are the most
that sign-off allows. Each was run on the RTL before its change in a worktree
of its own, and each passes on the RTL of ``5517957``:

================================= ================================================ ==============
test                              before the change                                on 5517957
================================= ================================================ ==============
``early_records`` and             fail on ``c64e7c7``: the DMRS record is emptied  pass
``early_records_long``            by the pause and {6,2} is late (first error at
(``make bench-pause``, records    case cycle 30,365, ``late`` set on lane 0)
sent 300,000 and 1,000,000 cycles
after the last beat)
``skipped_symbol``                fail on ``b3c94c7``: the first DMRS symbol after pass
(``make bench-pause``, and        the silence is late (first error at case cycle
``make bench-layers4`` at four    11,612); the bench stops after 20 errors
layers)
``skipped_slot``                  fail on ``b3c94c7``: the skipped slot's DMRS     pass
(``make bench-pause``, and        record never leaves its grid slot, so the data
``make bench-layers4`` at four    record's beats are never taken and the bench
layers)                           stops (``exchange beat 297 still waits at the
                                  pause of cycle 52992``; beat 633 at four layers)
================================= ================================================ ==============

On ``c64e7c7`` ``skipped_slot`` fails as well, while ``skipped_symbol``
passes there, because that pause emptied the record of the skipped symbol.

The early-record runs send only the data record's header before the pause,
because the slot of the symbol before it stays in use until the next symbol.
On ``c64e7c7`` the pause therefore empties the DMRS record alone. In
``skipped_slot`` the data record of the skipped slot follows its DMRS record
by one symbol, since sent at once the case generator refuses it (the DMRS
record's expiry would free a slot within 16 cycles of the waiting header's).

CI of ``98e73ef`` (this RTL with these tests, the model's rules for them and
the mutant record) passed 13 of 13 steps. Synthesis of the new RTL names the
two lanes' shared ``present_t2`` flops after lane 0, so ``5517957`` turns
those pairs of ``scripts/rtl_cone_points.txt`` round, which ``a551422`` did
not. Synthesis reads only the file's constant lines, and a synthesis with the
turned file gave a netlist equal to this run's, byte for byte.

How it ran
==========

One ``make signoff`` in one checkout, 01:12 to 08:46 UTC (stage times from
the logs and the files' dates, to the minute), ORFS on 8 threads and sign-off
on 8 jobs, from an empty build folder, with nothing stopped or restarted by
hand. CI runs of the same RTL with its tests ran beside it for most of the
time.

============================== ========== ============ =======================================================
stage                          elapsed    peak memory  result
============================== ========== ============ =======================================================
synthesis                      13 min     1.3 GB       132,525 cells, SLVT 17.9%
floorplan                      7 min      1.4 GB       frozen die 190.94 x 305.64 um
placement                      49 min     2.5 GB       WNS +32.9 ps after global placement, +32.1 ps detailed
clock tree and repair          12 min     3.1 GB       setup +10.72 ps, hold +8.02 ps, 1,580 hold buffers
global route and repair        25 min     4.1 GB       no overflow, setup +10.46 ps, 107 more hold buffers
detailed route                 79 min     40.8 GB      23,813, 1,551, 621, 5, 1, 1 and 0 violations
fill, final report, GDS        19 min     5.1 GB       routed database at 04:36
first ECO round, repair        6 min                   hold -22.4 to +8.0 ps, 130 cells added, 1 resized, 262 nets
first ECO round, route          76 min     about 40 GB  22,945, 1,507, 613, 6, 2, 2 and 0 violations
second ECO round               19 min                  13 endpoints under 5 ps (parser ``tail_q``), 15 swaps, 13 hold buffers
second ECO round, route        73 min     about 40 GB  23,468, 1,709, 608, 5 and 0 violations
report, GDS, clock reports     14 min                  final database at 07:32, GDS at 07:45
sign-off, 8 jobs               46 min                  SIGNOFF PASS at 08:31, 29 passed
own checks and views           15 min                  all pass; views at 08:46
============================== ========== ============ =======================================================

Results
=======

Sign-off's figures (``build/signoff/clic/report.json``); paths through the
SRAM macros rest on their typical-only views and are estimates.

================================ ==============================================
item                             result
================================ ==============================================
setup, func                      +22.5 ps at SS, +159.8 at TT, +208.3 at FF
hold, func and shift             +14.2 ps at SS, +13.1 at TT, +4.0 at FF
                                 (``xch_tdata`` to the parser's ``head_q`` and
                                 ``tail_q``)
clock-pin slew at TT             46.9 ps (limit 60)
port registers on clk            within 39.3 ps of the mean at SS (limit 50)
electrical                       0 pins over in either mode
IR drop (estimate)               VDD 1.47%, VSS 1.30%
power at TT (estimate)           82.2 mW on the workload run
drc, lvs, routing                pass; 0 of 135,835 signal nets open
rtl                              7 of 7; 18 of 49,316 compare points on random cycles
coverage                         97.7% of lines, 95.8% of branches
mutants                          29 of 30, 18 of 20 (survivors 17, 95 and 96)
gatesim                          24 of 24 items
frozen                           logic, ports, pins, pin order, outline unchanged;
                                 143 cells added, 16 resized by the ECO rounds
final netlist                    135,257 cells, SLVT 12.9%
================================ ==============================================

``flow/clock_report.tcl`` on the final database with its SPEF, against the
budget of doc/plan.rst:

============================== ============================ ==================
item                           run life                     budget
============================== ============================ ==================
insertion of clk at SS         296.6 to 375.1 ps            at most 480 ps
register skew of clk at SS     78.5 ps                      at most 100 ps
macros against the mean        21.3 ps early to 17.9 late   40 early, 20 late
clock-pin slew at TT           46.9 ps                      at most 60 ps
hold buffers                   1,817                        3,500
============================== ============================ ==================

The routed database of the first ECO round had hold at -22.4 ps before its
repair (sign-off's extraction, ``flow/eco.tcl``), and the second round left 13
endpoints under 5 ps, all at the parser's ``tail_q`` behind ``xch_tdata``, as in
run pause. Setup at SS is 6.5 ps below run pause's, and the register skew of
``clk`` 23 ps above it; both are within their limits.

From the start of make to the final GDS took 6 h 33 min, and to the views
7 h 34 min, against 3 h 38 min for run pause. Each detailed route took about
twice its time in run pause (79, 76 and 73 min against 36, 34 and 25) at the
same iteration counts. CI runs shared the machine for most of the time, but
the repeat below, alone on its machine from 20:55, took as long, so that load
is not the cause; the cause was not looked into. The requirements' six hours
for a clean ``make signoff`` are therefore not met. Memory in use (``free -m``
every 30 s) peaked at 42,052 MB at 05:26, and no swap was used.

Pictures of the final layout, by ``make pictures-of``: ``life-units.png``
(cells by unit), ``life-density.png``, ``life-clock.png``.


Repeat of the run on ``98e73ef``
================================

A second ``make signoff`` from an empty build folder, of ``98e73ef`` (the RTL,
constraints and flow that run life used), ran on another machine of the same
kind from 19:08 UTC, ORFS on 8 threads, with a CI run of ``98e73ef`` beside it
until 20:55 and nothing else after. It was stopped by hand at 23:14, in the
first ECO round's detailed route, and reached no sign-off. Every figure read
up to there equals run life's:

==================================== =========================================== ==========
stage                                figures, the same as run life's             done at
==================================== =========================================== ==========
synthesis                            132,531 cells in yosys's statistics          19:23
clock tree and repair                1,580 hold buffers                           20:34
global route and repair              setup +10.46 ps, 107 more hold buffers       20:54
detailed route                       23,813, 1,551, 621, 5, 1, 1 and 0            22:24
                                     violations; 81.5 min in the router, peak
                                     39.8 GB (40.8 GB for the step)
fill, routed database                                                             22:29
first ECO round, repair              hold -22.4214 to +8.0056 ps at sign-off's    22:52
                                     extraction; 130 cells added, 1 resized,
                                     262 nets to reroute
==================================== =========================================== ==========

From the start to the routed database took 3 h 21 min, against 3 h 24 min for
run life, and the detailed route 90 min as a step. The flow therefore repeats
run life's layout, and its time, on this history's commit.

Scripts kept outside the flow
=============================

``flow/hold_rc_trial.tcl`` is a trial on run join's tree database and runs at
``5ae5b6d``; this run does not use it.

Not done
========

* No bench run reaches the parser's discard of a waiting header at its age
  limit. A header waits only while one slot is in use and the other holds an
  older record, which expires first. The reference model's tests reach the
  discard on the exchange stream alone, and sign-off's mutant 95, in that
  branch, survives (``mutants.rst``).
* The exact age limit (4,000,000 cycles) and the exact pause threshold
  (2\ :sup:`20` − 1 cycles) are checked only in the reference model's tests.
  The case generator refuses a symbol start, slot release or pause within 16
  cycles of either instant.
* The model judges a header as stale only when it is accepted, while the RTL
  judges it in every cycle that it waits. A case in which a symbol starts
  during such a wait is refused by the generator rather than modelled.
* The bench's pause holds the exchange idle, so a record cannot be offered
  during a pause, and a beat still waiting at a pause stops the bench.
* A core reset near a pause, and ring resets during a clear's transfer, are
  refused by the case generator rather than tested. ``clear_reset`` has no
  commits.
* The DMRS part of the record time and regeneration while the core is busy
  have no test at four layers.
* ``scripts/netlist_sim.py`` (scan shift and reset simulations) still takes
  the kit's SRAM models, which OR each write into the old word. Whether either
  simulation depends on that was not looked at.
