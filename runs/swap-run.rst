=====================================================
Full run to sign-off of the current RTL (run swap)
=====================================================

Run ``swap`` is ``make signoff`` of the RTL of ``ec7dadb`` from an empty build
folder, with the flow of ``a0b6059`` from the first ECO round's route on. The
checkout was ``94fe2d2`` up to that route and ``512e47a`` from the second ECO
round on; the two flows are equal up to the first round's route, and ``512e47a``
changes no flow file of ``a0b6059``. Sign-off gave **SIGNOFF PASS** for
``clic``: 29 checks passed, none failed or open (not applicable: antenna,
rebuilt, levels, faults, record). The project's own checks passed on the final
netlist (CELL LIST PASS, CHECK FLOORPLAN PASS, SCAN SHIFT PASS, XCHECK PASS),
and the views were written and passed ``check-views``.

``make signoff`` of ``94fe2d2``, the same RTL with the flow of run life, failed
setup at SS (-22.73 ps on 9 of 32,478 endpoints, 0.0876 ns in all, from
``u_estimator.group_threshold_one[0][4]`` to lane 1's
``u_gate.margin_partial_t5[27]``). The same endpoints pass here with +12.7 ps
(Results).

How it ran
==========

ORFS on 8 threads and sign-off on 8 jobs throughout, on 2027-01-01 (UTC). Times
are from the logs and the files' dates, to the minute. The run was made in three
parts, so its elapsed time is not that of a clean ``make signoff``:

1. 07:35 to 11:25, in a checkout of ``94fe2d2``, with other runs beside it. It
   was stopped by hand in the first ECO round's route, to give the machine's
   memory to a trial's detailed route.
2. 11:32 to about 13:20, in a checkout of the flow of ``a0b6059``, the first
   round's route again from the same database, then sign-off's extraction of
   its result. The session ended there, and the timing runs that follow that
   extraction inside the same ``signoff run`` were cut off at FF.
3. 17:07 to 20:03, in a new checkout of ``512e47a`` on the same build folder.
   ``scripts/keep_dates.py`` gave every unchanged input its old date, so
   ``make signoff`` went on from the second ECO round. The first round's routed
   database was read back in full (332,663 instances, 189,481 of them fill;
   136,011 signal nets, none with two or more pins left without wires) before
   the run went on.

============================== ========== ==================================================================
stage                          ended      result
============================== ========== ==================================================================
synthesis                      07:48      132,779 cells (sign-off's count), SLVT 18.5%
floorplan                      07:53      frozen die 190.94 x 305.64 um
placement                      08:41      timing-driven global placement: worst slack +35.5 ps
clock tree and repair          08:54      setup +10.67 ps, hold +8.02 ps, 1,526 hold buffers
global route and repair        09:18      no overflow, setup +10.59 ps, 176 more hold buffers
detailed route                 10:48      23,996, 1,742, 566, 3 and 0 violations (80 min, peak 40.6 GB)
fill, final report             11:11      routed database of run ``base``
first ECO round, repair        11:20      sign-off's extraction: setup -24.93 ps (24 endpoints under 0),
                                          hold -17.96 ps; after the repairs setup +17.97 ps, hold
                                          +8.02 ps on the round's timer; 163 cells added, 1 resized,
                                          327 nets changed
first ECO round, route         13:09      every signal net routed again; 24,195, 1,638, 595 and 0
                                          violations (85 min from 11:32)
sign-off's extraction of it    13:11      setup at SS -25.22 ps on 14 endpoints (-120.7 ps in all),
                                          every one from ``group_threshold_one[0][4]`` to a
                                          ``margin_partial_t5`` bit; hold at SS +15.2 ps
second ECO round, swaps        17:13      26 endpoints under the 10 ps setup margin: 12 cells to a
                                          faster flavour, setup -25.22 to +7.43 ps; 14 under the 5 ps
                                          hold margin: 11 cells to a slower flavour, hold -2.71 to
                                          +0.88 ps (the round's timer, slow and fast corners)
second ECO round, buffers      17:18      8 hold buffers at the 8 endpoints still under 5 ps
                                          (7 at the parser's ``tail_q``), 16 nets; hold +5.95 ps
second ECO round, route        18:39      every signal net routed again; 24,272, 1,704, 546 and 0
                                          violations (73.5 min, peak 40.3 GB)
sign-off's extraction of it    18:49      9.6 min
closing swaps (run ``eco3``)   18:52      on that extraction: setup +8.92 ps (1 endpoint under 10 ps),
                                          hold +4.73 ps (1 under 5 ps); 1 cell to SLVT gives setup
                                          +12.71 ps, 1 cell to RVT hold +5.02 ps; no wire changed
final report, GDS, clocks      19:06      final database 18:52, GDS 19:03
sign-off, 8 jobs               19:51      SIGNOFF PASS, 29 passed (44 min)
own checks and views           20:03      all pass
============================== ========== ==================================================================

The second round's swap phase began from setup -25.22 ps, the figure that
sign-off's extraction gave after the first round's route, 43 ps below that
round's timer before its route (+17.97 ps). The second round's route moved the
worst setup slack from +7.43 to +8.92 ps. The closing swaps'
timer and sign-off read the same extraction of the same wires, and gave the
same worst setup slack at SS, +12.71 ps.

Results
=======

Sign-off's figures (``build/signoff/clic/report.json``); paths through the
SRAM macros rest on their typical-only views, and power and IR drop on the
macro powers of the configuration, so those figures are estimates.

================================ ================================================
item                             result
================================ ================================================
setup, func                      +12.7 ps at SS (lane 1's
                                 ``margin_partial_t5[141]``), +179.1 at TT,
                                 +237.2 at FF
hold, func and shift             +14.2 ps at SS, +13.3 at TT, +5.7 at FF
                                 (``xch_tdata`` to the parser's ``tail_q``)
clock-pin slew at TT             46.6 ps (limit 60)
port registers on clk            within 36.2 ps of the mean at SS (limit 50)
electrical                       0 pins over in either mode
IR drop (estimate)               VDD 1.97% (13.8 mV), VSS 1.19% (8.4 mV); limit 2%
power at TT (estimate)           82.4 mW on the workload run
drc, lvs, routing                pass; 0 of 136,019 signal nets open
rtl                              7 of 7; 11 of 49,194 compare points on random
                                 cycles
coverage                         97.6% of lines, 96.0% of branches
mutants                          29 of 30, 18 of 20 (survivors 17, 95 and 101)
gatesim                          24 of 24 items
frozen                           logic, ports, pins, pin order, outline
                                 unchanged; 171 cells added, 26 resized by the
                                 ECO rounds and the closing swaps
final netlist                    135,451 cells, SLVT 13.5%
================================ ================================================

``flow/clock_report.tcl`` on the final database with its SPEF, against the
budget of doc/plan.rst:

============================== ============================ ==================
item                           run swap                     budget
============================== ============================ ==================
insertion of clk at SS         293.5 to 365.0 ps            at most 480 ps
register skew of clk at SS     71.5 ps                      at most 100 ps
macros against the mean        24.7 ps early to 15.6 late   40 early, 20 late
clock-pin slew at TT           46.6 ps                      at most 60 ps
hold buffers                   1,864                        3,500
============================== ============================ ==================

The worst VDD drop, 1.97%, is at the clock leaf buffer ``clkbuf_leaf_96_clk``
at (133.43, 183.33) um, at the end of a row beside the anchor SRAM of layer 1.
Run life's worst VDD node was 5.4 um from it, at 1.47%. The cause of the
difference was not looked into; the check passes with 0.2 mV to spare.

Pictures of the final layout, by ``make pictures-of``: ``swap-units.png``
(cells by unit), ``swap-density.png``, ``swap-clock.png``.

Trial of the setup swaps
========================

Before the run went on, the swap phase of ``a0b6059`` was tried on run swap's
routed database (run ``base``) with sign-off's extraction of it, on which setup
read -24.93 ps: 28 endpoints were under the 10 ps margin, and 10 swaps, each of
one cell to SLVT, took the worst setup slack to +10.24 ps. Hold through each
swapped cell stayed 47 ps or more. The trial was stopped in its hold swaps.

Trials not kept
===============

Two RTL changes aimed at the same path were built and taken to the start of
detailed routing beside run swap, and were not kept:

* each estimator lane with its own copy of the group thresholds and their
  Booth digits, so that a copy drives one lane's rows; and
* the shared product tree stopped at six rows after two levels, and each test
  reducing those with its three rows of the rest: six levels of 3:2
  compressors on the T4 path instead of seven, for 758 more cells at
  synthesis.

Both passed the bench, the four-layer, pause, clear-reset and random-start
runs, the mutants (29 of 30 and 18 of 20, the same survivors) and the cone
proofs. On the same probe at the clock-tree database (placement parasitics,
propagated clocks, slow corner) the worst threshold-to-T5 path read +32.9 ps
(lane 0) and +54.7 ps (lane 1), against +18.2 and +14.1 ps on run swap's, but
global routing's repair of that placement ended at +10.29 ps on the same
margin, as run swap's did at +10.59.

The clock tree puts about 90 ps of skew on the threshold-to-T5 path: the
threshold registers sit behind clock gates of their own, whose leaf arrives
about 90 ps after the leaf of the T5 registers (launch at 454 ps, capture at
365 ps, at the tree stage of run swap). That was not changed.

Open
====

* The elapsed time of a clean ``make signoff`` with this flow is not measured:
  the run was made in three parts, the first with other runs beside it. Against
  run life's flow it adds sign-off's extraction of the second round's result
  (9.6 min) and the closing swaps (3 min), and the second round no longer
  writes a final report and GDS of its own. Run life took 6 h 33 min to the
  final GDS.
* What the closing swaps cannot mend stays a miss: a late path whose cells are
  all SLVT already, or a short one with no slower flavour left. Here they had
  one endpoint to mend for setup and one for hold.
* Setup at SS has 12.7 ps and hold at FF 5.7 ps; both come after the last
  route, whose extraction the closing swaps read.
