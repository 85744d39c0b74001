=====================================================
Setup at SS after the ECO rounds (run swap)
=====================================================

The miss
========

``make signoff`` of ``94fe2d2`` (the RTL of ``ec7dadb`` with the flow of run
life) from a clean checkout fails the ``slack`` check at one corner:

::

    clic:slack:setup/func/SS: -0.02273 ns (at least 0),
    u_estimator.group_threshold_one[0][4]$_DFFE_PP_/QN to
    u_estimator.g_lane[1].u_lane.u_gate.margin_partial_t5[27]$_DFF_P_/D;
    9 of 32478 endpoints miss, by 0.0876 ns in all

The path is the estimator gate's T4 stage: the threshold's Booth digits select
the rows of 3T x W, which a Wallace tree of 3:2 compressors reduces to two rows
per test. Earlier sign-offs read setup at SS between +14.3 and +30.2 ps
(runs/README.rst), and in the clean run the worst path was of the same class
(runs/clean-run.rst).

Run swap
========

Run ``swap`` is ``make signoff`` of ``94fe2d2`` from an empty build folder,
ORFS on 8 threads, started at 07:35 UTC on 2027-01-01, with other runs beside
it (see Trials). It repeats run queue figure for figure up to the routed
database: 132,785 cells at synthesis, +35.5 ps after timing-driven global
placement, 1,526 hold buffers at the clock tree, +10.59 ps and 176 more hold
buffers at global routing, and 23,996, 1,742, 566, 3 and 0 violations in
detailed routing (80 min, peak 40.6 GB). Times are from the logs' dates.

=============================== ========== ==========================================================
stage                           ended      result
=============================== ========== ==========================================================
synthesis                       07:48      132,785 cells in yosys's statistics
floorplan                       07:53
placement                       08:41      timing-driven global placement: worst slack +35.5 ps
clock tree and repair           08:54      setup +10.67 ps, hold +8.02 ps, 1,526 hold buffers
global route and repair         09:18      setup +10.59 ps, 176 more hold buffers
detailed route                  10:48      23,996, 1,742, 566, 3 and 0 violations
fill, final report              11:11      routed database of run ``base``
first ECO round, repair         11:20      sign-off's extraction: setup -24.93 ps (24 endpoints under
                                           0), hold -17.96 ps; after the repairs setup +17.97 ps and
                                           hold +8.02 ps on the round's timer, 163 cells added, 1
                                           resized, 327 nets to reroute
first ECO round, route          13:17      started again at 11:32; 24,195, 1,638, 595 and 0
                                           violations
=============================== ========== ==========================================================

The run was stopped at 11:25, in the first round's route, to give the machine's
memory to a trial's detailed route, and started again at 11:32. The flow of
``a0b6059`` changes nothing up to that route, so the route began again from
the same database, and the stages after it run that flow.

The cause
=========

The first ECO round repairs setup against sign-off's extraction, and its timer
read +17.97 ps before its route. Its route (``flow/eco_route.tcl``) then routes
every signal net again from its global route guide, the 327 changed nets and
the 135,000 others alike, since routing the changed nets alone among the old
wires stopped with DRT-1231 (``flow/eco_route.tcl``). Every net gets new wires, so the
extraction that the round repaired against no longer holds: the detailed route
of the routed database had left setup at -24.93 ps on sign-off's extraction,
after +10.59 ps on the flow's estimate at global routing, so a new route can
move the T4 paths as much again. The second round repaired hold only, and
its own route, whenever it adds buffers, routes every net again as well.
Nothing after the last route repaired setup, so sign-off read what that route
left: -22.73 ps in ``94fe2d2``'s sign-off. In earlier runs the last route
happened to leave the path positive.

The change
==========

Since ``a0b6059`` (``flow/eco2.tcl``, ``flow/flow.mk``):

* The second round's swap phase first takes each endpoint below the setup
  margin (10 ps) at the slow corner, worst first, and swaps the combinational
  cells of its worst path, from the endpoint back, to a faster
  threshold-voltage flavour of the same footprint, fastest first. A swap stays
  only if the endpoint gains, hold through the cell at both corners keeps the
  hold margin (5 ps) or what it had, and no slew or capacitance limit is newly
  broken. The hold swaps follow as before.
* A third run, ``eco3``, is that swap phase alone on sign-off's extraction of
  the second round's routed result. A swap keeps every wire, so sign-off reads
  the extraction that the round repaired against. ``eco3`` is the final
  variant: sign-off, the views, the pictures and the clock reports take it,
  and the second round's result is only its start, with no report or GDS of
  its own. A hold miss that swaps cannot mend stays a miss there.

Trial of the setup swaps
------------------------

The swap phase of ``a0b6059`` was run on run swap's routed database (run
``base``) with sign-off's extraction of it, the database on which setup read
-24.93 ps: 28 endpoints were under the 10 ps margin, and 10 swaps, each of one
cell to SLVT, took the worst setup slack to +10.24 ps. The first endpoint was
the one of the miss's class: lane 0's ``margin_partial_t5[43]`` went from
-24.93 to +15.98 ps with three swaps, and lane 1's ``margin_partial_t5[27]``,
the endpoint of the miss, from -12.20 to +14.02 ps with three. Hold through
each swapped cell stayed 47 ps or more. The database had not had the first
round's hold repair, so its hold misses (-17.96 ps) are those of the routed
database and say nothing of the swaps; the trial was stopped in its hold swaps.

Trials not kept
---------------

Two RTL changes aimed at the same path were built and taken to the start of
detailed routing beside run swap, and not kept once the cause above was found,
since the miss comes from the last route and not from the logic:

* each estimator lane with its own copy of the group thresholds and their
  Booth digits, so that a copy drives one lane's rows; and
* the shared product tree stopped at six rows after two levels, and each test
  reducing those with its three rows of the rest: six levels of 3:2
  compressors on the T4 path instead of seven, for 758 more cells at
  synthesis.

Both passed the bench, the four-layer, pause, clear-reset and random-start
runs, the mutants (29 of 30 and 18 of 20, the same survivors) and the cone
proofs (with the present-flag pairs named anew). On the same probe at the
clock-tree database (placement parasitics, propagated clocks, slow corner) the
worst threshold-to-T5 path read +32.9 ps (lane 0) and +54.7 ps (lane 1),
against +18.2 and +14.1 ps on run swap's, but global routing's repair of that
placement ended at +10.29 ps on the same margin, as run swap's did at +10.59,
so the gain did not carry to the flow's own figure.

The clock tree puts about 90 ps of skew on this path in both: the threshold
registers sit behind clock gates of their own, whose leaf arrives about 90 ps
after the leaf of the T5 registers (launch at 454 ps, capture at 365 ps, at
the tree stage of run swap). That was not changed.

Not done here
=============

* Run swap had finished the first ECO round's route when this was written
  (13:20); the second round with its setup swaps, the closing swaps, sign-off
  and the views are still to run, so the miss is **not shown closed**: no sign-off of
  ``a0b6059`` exists. By run life's times they take about three and a half hours
  more.
  Setup on sign-off's extraction after the first round's route, which would
  show the cause directly, is not measured either: the cause above is read
  from the first round's timer, the route script and the sign-off of
  ``94fe2d2``.
* The setup swaps were tried on the routed database before the first round,
  not on a second round's result; whether a routed result can need more than
  swaps (a path with no faster flavour left) is unknown.
* A clean ``make signoff`` gains a run: sign-off's extraction of the second
  round's result and the swap phase, ahead of the final report and GDS, which
  the second round no longer writes. Its time is not measured yet.
