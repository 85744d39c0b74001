=====================================================
Full run of the RTL of adabc71 (run slot), unfinished
=====================================================

Run ``slot`` is ``make signoff`` of the current RTL, that of ``adabc71`` (the
exchange parser's input position of ``4512e5c`` and ``adabc71``), with the
flow of ``a0b6059``. No flow, constraint or sign-off file differs from
``a0b6059``. **It has not finished**: it has no final database, no sign-off
and no views, so the current RTL has no signed-off layout. Run swap
(``swap-run.rst``), of the RTL of ``ec7dadb``, is the last finished and
signed-off layout, and is not a layout of the current RTL.

How it ran
==========

ORFS on 8 threads throughout. Times are UTC from the logs and the files'
dates, to the minute. The run was made twice from an empty build folder.

Attempt 1
---------

1. 2027-01-01, 20:20 to 23:12, in a checkout whose RTL, flow and cases equal
   those of ``89f243f``. The session ended in detailed routing; every stage up
   to global routing had saved its database.
2. 2027-01-02, 01:09 to about 04:05, in the checkout of ``89f243f`` on the same
   build folder, from detailed routing, which ran again from the start.
   ``scripts/keep_dates.py`` gave every unchanged input its old date. A local
   ``.ci/run`` ran beside it. The session ended in the first ECO round's route.

The machine was then replaced, and the build folder and the logs went with it.
The figures of attempt 1 below were read from its logs while they existed;
they can no longer be checked against them.

============================== ========== ==================================================================
stage                          ended      result
============================== ========== ==================================================================
synthesis                      20:34      132,084 standard cells, SLVT 13.6%
placement                      21:38      timing-driven global placement: worst slack +20.3 ps
clock tree and repair          21:51      setup +10.16 ps, hold +8.00 ps, 1,525 hold buffers
global route and repair        22:16      no overflow, setup +10.13 ps, 114 more hold buffers
detailed route                 02:38      23,779, 1,625, 540, 4, 1, 1 and 0 violations (89 min, peak
                                          40.6 GB)
fill, final report             02:55      routed database of run ``base``
first ECO round, repair        03:01      the flow's extraction (``6_final.spef``), slow and fast
                                          corners: setup +4.72 ps, hold -22.71 ps; after the repairs
                                          setup +12.42 ps, hold +8.02 ps on the round's timer; 224 cells
                                          added, 1 resized, 451 nets changed
first ECO round, route         cut        the 0th pass ended with 24,027 violations at about 03:45
============================== ========== ==================================================================

Attempt 2
---------

2027-01-02 from 04:10, in the checkout of ``89f243f``, from an empty build
folder on a new machine, with ``make signoff NUM_CORES=8``. A local
``.ci/run`` of ``eafd5d6`` ran beside it from 04:10 to 05:41, and passed its 15 steps.

============================== ========== ==================================================================
stage                          ended      result
============================== ========== ==================================================================
synthesis                      04:19      132,084 standard cells, SLVT 13.6% (yosys's statistics)
floorplan                      04:24      frozen die 190.94 x 305.64 um, as run swap
placement                      05:04      timing-driven global placement: worst slack +20.3 ps (04:53)
clock tree and repair          05:13      setup +10.16 ps, hold +8.00 ps, 1,525 hold buffers
global route and repair        05:30      no overflow, setup +10.13 ps, TNS 0, 114 more hold buffers
detailed route                 06:35      23,779, 1,625, 540, 4, 1, 1 and 0 violations (58 min, peak
                                          39.7 GB)
fill, final report             06:51      routed database of run ``base``, 332,739 instances with fill
first ECO round, repair        06:56      the flow's extraction: setup +4.72 ps, hold -22.71 ps; after
                                          the repairs setup +12.42 ps, hold +8.02 ps on the round's
                                          timer; 224 cells added, 1 resized, 451 nets changed
first ECO round, route         08:00      0 violations
second ECO round               08:11 to   sign-off's extraction of the first round's result (476 s):
                               09:18      setup +12.63 ps, hold -12.14 ps; swaps, then 14 buffers,
                                          hold +5.10 ps on the round's timer; 27 nets routed
closing swaps                  09:28      setup +8.02 to +10.19 ps (1 swap), hold +4.62 to +5.21 ps
                                          (2 swaps), no slew or capacitance miss
final database, GDS            09:39
sign-off                       running   started about 09:41; at 09:52 lock, size, placement,
                                          structure, grid, bench, design, equiv, coverage, frozen,
                                          crossings, macros, parasitics and electrical had passed,
                                          none had failed, the rest still running
============================== ========== ==================================================================

Every timing, cell and violation figure of attempt 2 that attempt 1 also reached is the same, to the last
digit given: the flow repeats at a fixed thread count.

Results so far
==============

No sign-off verdict exists for this run yet. The figures above come from the
flow's own logs and reports; the first ECO round's start reads the flow's
extraction of the routed database (``6_final.spef``) at the slow and fast
corners.

Compared with run swap at the same stages (``swap-run.rst``): synthesis gives
132,084 standard cells against 132,779 cells by sign-off's count, with SLVT
13.6% against 18.5%, since ABC maps the logic afresh around the parser's
change; timing-driven placement ends at +20.3 ps against +35.5; the tree ends
at +10.16 ps setup and +8.00 ps hold against +10.67 and +8.02, global routing
at +10.13 ps setup against +10.59; the first ECO round starts at +4.72 ps setup
and -22.71 ps hold on the flow's extraction, against -24.93 and -17.96 ps in
run swap.

Open
====

* The rest of ``make signoff``: the verdict of sign-off, which was still
  running when this record was written, the project's own checks on the final
  netlist and the views. The build folder keeps every
  stage's database, so a checkout with equal flow inputs goes on from the
  first stage not yet saved; a new machine starts it again from synthesis.
* Setup at SS, which ``make signoff`` of ``94fe2d2`` missed by 22.73 ps, is
  not yet judged on this RTL.
* Until the run passes sign-off, the README's layout figures, the views and
  doc/integration.rst describe run swap, of the RTL of ``ec7dadb``.
