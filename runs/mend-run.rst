==========================================
Full run to sign-off (run mend)
==========================================

Run ``mend`` is ``make signoff`` of ``f344c4f`` from an empty build folder. The
commit mends four defects of the RTL (doc/plan.rst, RTL freeze), and the flow
is that of run ``join`` (``join-run.rst``) unchanged. It gave **SIGNOFF PASS**
for ``clic``, 29 checks passed and none failed or open, and the project's own
checks pass on its final netlist.

The bench that sign-off ran is that of ``20296d3`` (runs ``frame`` and
``boundary`` extended for two of the defects), which was in the checkout when
sign-off started. The other two defects are tested outside sign-off, by
``make bench-layers4`` and ``make bench-random-start``. Each new test fails on
the RTL of ``5ae5b6d`` and passes on ``f344c4f``:

=========================== ====================================================== ==========================
test                        on 5ae5b6d                                             on f344c4f
=========================== ====================================================== ==========================
run ``frame``               fails: symbol {2,1} cancelled with the old anchors     passes
run ``boundary``            fails: cut slot at k = 2 rotated by the next set       passes
``make bench-layers4``      fails: the 34 mixes of 26 to 30 bits late on every RE  passes, 0 errors
``make bench-random-start`` fails at seeds 11, 13, 20, 40 and 43 of 48             48 of 48 pass
=========================== ====================================================== ==========================

How it ran
==========

One ``make signoff`` in ``/work/main``, 07:38 to 11:28 UTC (views last; stage times
from the logs and the files' dates, to the minute), ORFS
on 8 threads and sign-off on 8 jobs, from an empty build folder, with nothing
stopped or restarted by hand. CI ran beside it on ``b284880`` (the same RTL,
model, bench and Makefile as the merge that follows the run): 11 passed, 0
failed, 3,121 s.

============================== ========== ============ =======================================================
stage                          elapsed    peak memory  result
============================== ========== ============ =======================================================
synthesis                      6 min      1.2 GB       132,219 cells, SLVT 15.5%
floorplan                      2 min      1.4 GB       frozen die 190.94 x 305.64 um
placement                      27 min     2.5 GB       WNS +30.7 ps after global placement, +37.0 ps detailed
clock tree and repair          6 min      3.1 GB       2 leaf drivers joined; setup +14.20 ps, hold +8.01 ps, 1,471 hold buffers
global route and repair        9 min      4.3 GB       no overflow, setup +10.23 ps, hold +8.00 ps, 147 more hold buffers
detailed route                 37 min     40.7 GB      24,077, 1,661, 647, 4, 1, 1 and 0 violations
fill, final report, GDS        10 min                  routed database at 09:18
first ECO round, repair        4 min                   hold -23.3 to +8.0 ps, 189 cells added, 377 nets
first ECO round, route         50 min     39.4 GB      first attempt stopped on DRT-1231 after 25 min; second 378, 43, 40, 5, 5 and 0 violations
second ECO round               10 min                  27 endpoints under 5 ps (parser ``tail_q``), swaps, then 21 hold buffers, 42 nets
second ECO round, route        20 min                  56, 13, 13 and 0 violations
report, GDS, clock reports     12 min                  final database
sign-off                       32 min                  SIGNOFF PASS, 29 passed
views                          6 min                   12 views, check-views PASS
============================== ========== ============ =======================================================

From the start of make to the end of the views took 3 h 50 min. The DRT-1231
stop in the first ECO route (a scan input pin without an access point, on a
net the ECO did not touch) cost about 25 minutes; the flow's retry handled it.
Memory in use (``free -m`` every 30 s) peaked at 42.2 GB at 08:52, with the
router and CI's placement side by side. No swap was used.

Results
=======

Sign-off's figures (``build/signoff/clic/report.json``); paths through the
SRAM macros rest on their typical-only views and are estimates.

================================ ==============================================
item                             result
================================ ==============================================
setup, func                      +15.4 ps at SS, +171.1 at TT, +232.7 at FF
hold, func and shift             +18.9 ps at SS, +13.8 at TT, +5.8 at FF
                                 (``xch_tdata`` to the parser's ``tail_q``)
clock-pin slew at TT             57.6 ps (limit 60)
port registers on clk            within 25.8 ps of the mean at SS
electrical                       0 pins over in either mode
IR drop (estimate)               VDD 1.58%, VSS 1.19%
power at TT (estimate)           82.1 mW on the workload run
drc, lvs, routing                pass; 0 of 136,126 signal nets open
rtl                              7 of 7; 11 of 49,061 compare points on random cycles
coverage                         98.0% of lines, 96.6% of branches
mutants                          29 of 30, 19 of 20
gatesim                          24 of 24 items
frozen                           logic, ports, pins, pin order, outline unchanged
final netlist                    135,555 cells, SLVT 10.5%
================================ ==============================================

``flow/clock_report.tcl`` on the final database with its SPEF, against the
budget of doc/plan.rst:

============================== ============================ ==================
item                           run mend                     budget
============================== ============================ ==================
insertion of clk at SS         292.6 to 366.9 ps            at most 480 ps
register skew of clk at SS     74.2 ps                      at most 100 ps
macros against the mean        28.6 ps early to 19.0 late   40 early, 20 late
clock-pin slew at TT           57.6 ps                      at most 60 ps
hold buffers                   1,807                        3,500
============================== ============================ ==================

The worst clock-pin slew is 11 ps higher than on run join (46.2 ps), with
3 ps left to the limit. The hold misses that the flow leaves to the ECO
rounds are again at the exchange parser's ``tail_q`` registers behind
``xch_tdata``, whose long M5 port wires the flow's layer estimate loads more
than sign-off's extraction (``join-run.rst``, Hold at the exchange ports).

Pictures of the final layout, by ``make pictures-of``: ``mend-units.png``
(cells by unit), ``mend-density.png``, ``mend-clock.png``.

Scripts kept outside the flow
=============================

``flow/hold_rc_trial.tcl`` is a trial on run join's tree database and runs at
``5ae5b6d``; this run does not use it.

Not done
========

* The DMRS part of the record time and regeneration while the core is busy
  have no test at four layers.
* ``scripts/netlist_sim.py`` (scan shift and reset simulations) still takes
  the kit's SRAM models, which OR each write into the old word. Whether either
  simulation depends on that was not looked at.
