=================
Release run 1.0
=================

The release run is one ``make signoff`` from a fresh clone of ``a3697f4``,
with ``build/`` linked to a new empty folder, on this machine (15 cores, 47 GB
and the 16 GB swap file), with ORFS stages at 8 threads and sign-off at
``-j 8``. It started at 07:50 and ran the flow, the closing ECO, the
project's own checks beside sign-off, and the views.

While the ECO routed, ``signoff run --only drc,ir -D variant=base`` on the
routed database before the ECO found both checks clean, failing only on their
stale pending rows (VDD 1.73%, VSS 1.19%, no DRC marker outside the 16 rules
that stock blocks break). The pending rows of ``clic:ir`` and ``clic:drc``
were removed, and those of ``clic:electrical`` and ``clic:slack`` too, on the
ECO's own figures on sign-off's extraction. That is commit ``68f61b9``, which
the clone took (``git pull --ff-only``) before its sign-off step began. It
changes no input of the flow (``git diff --stat a3697f4 68f61b9`` touches
only the Makefile's new ``mutant-proofs`` target, documents, run records,
the mutant proofs and ``signoff/pending``), so the layout is the same as a
run from ``68f61b9``, and sign-off judged it against that commit's pending
rows.

Flow
====

======================== ========== ============ =================================================
stage                    elapsed    peak memory  result
======================== ========== ============ =================================================
synthesis                10 min     1.0 GB       132,118 cells, 28,464 um2 with macros
floorplan, power grid    5 min      1.4 GB       die 190.94 x 305.64 um, starting utilization
                                                 52.91%, bumps as committed
placement                18 min     2.2 GB       WNS -226.6 ps after global placement
clock tree and repair    12 min     2.9 GB       setup +10.23 ps, hold +8.01 ps, 3,091 hold
                                                 buffers
global route and repair  20 min     4.2 GB       no overflow, setup and hold met with their
                                                 margins, 3,686 hold buffers in all
detailed route           79 min     41.7 GB      0 violations after 5 passes (25,485, 2,118,
                                                 1,104, 6, 0)
fill, report, GDS        15 min     5.2 GB       flow's own extraction: setup -2.26 ps
ECO parasitics           4 min                   sign-off's extraction of the routed database
ECO repair               25 min                  setup -2.26 to +14.3 ps, hold -17.0 to
                                                 +8.0 ps, 11 slew misses, 285 cells added,
                                                 571 nets to reroute
ECO route                98 min     40.4 GB      first attempt stopped with DRT-1231 on
                                                 ``u_ring_node.threshold_q[4]/SE``; the second,
                                                 with that net unrouted too, 0 violations
ECO report, GDS          18 min     5.2 GB       final database, GDS
======================== ========== ============ =================================================

The flow's figures match run p5 at every stage up to routing, because the
netlist, the floorplan and the settings are the same apart from the power
grid. ``make pictures-of`` drew the final database as ``route.png`` (cells by
unit), ``release-density.png`` (mean density 48%, 95th percentile 68%, highest
tile 84% at (50, 150) um) and ``release-clock.png`` (the clock tree).

Own checks and sign-off
=======================

The own checks ran beside sign-off. ``check-final`` stopped at the floorplan
check, which looked for a floorplan database in the ECO's folder (``CHECK
FLOORPLAN FAIL: missing .../eco/2_1_floorplan.odb``), after the cell list had
passed. ``64c02a0`` points it at the routed run's floorplan, and the check
then passed on the same final database (run by hand in the release clone):

::

    instances off the list   0
    SLVT share               21.7% (30471 of 140142, limit 25%)
    CELL LIST PASS
    starting utilization 52.96% (cells 18548.9 um2, macros 11221.5 um2, core 56217.3 um2), target 53% within 1.5 points
    die 190.94 x 305.64 um, aspect 1.6007, target 1.60 within 0.01
    scan: 15503 flops on chains, 2 reset synchronizer stages off them
    CHECK FLOORPLAN PASS

The scan shift simulation (8 chains, 128 bits each, 0 mismatches) and the
four-state reset simulation (478 ``clk`` edges) passed on the final netlist.

``signoff run signoff/clic.toml -j 8`` took 50 minutes and gave::

    SIGNOFF FAIL clic (not signed off): 27 passed; failed: slack; open: rtl;
      not applicable: antenna, rebuilt, levels, faults, record

============ ====== ===============================================================
check        result figures and notes
============ ====== ===============================================================
bench        pass   16 of 16 items, latency 71 cycles on every RE, symbol 24,576 cycles
coverage     pass   lines 98.0%, branches 96.5%
mutants      pass   29 of 30, 18 of 20 in control (survivors 17, 95, 109)
gatesim      pass   24 of 24 items, synthesized and final netlists; the final netlist's
                    four workload runs print ``FIGURE latency_cycles 71`` and
                    ``FIGURE symbol_cycles 24576``
equiv        pass   6 of 6 items
rtl          open   14 of 16,433 next states differ, under the ``tool:`` row
slack        fail   hold -7.5 ps at FF in both modes, 4 of 32,222 endpoints
electrical   pass   13 of 13 items
clocks       pass   16 of 16 items, clock slew 46.7 ps, skew 67.0 ps
routing      pass   6 of 6 items, 799,563 um of wire, 0 router violations
drc          pass   0 markers outside the 16 stock rules in 124 of 620 windows
lvs          pass   7 of 7 items
ir           pass   VDD 1.73% (12.1 mV), VSS 1.19% (8.4 mV), estimates
power        pass   83.4 mW at TT on the workload, estimate
goals        pass   die 58,359 um2, aspect 1.6007, latency and throughput
others       pass   lock, design, size, structure, crossings, frozen, placement,
                    macros, grid, parasitics, corners, sdc, constrained, exceptions
============ ====== ===============================================================

Hold at the exchange inputs
===========================

The four misses are the exchange stream's data inputs into the parser's
tail register, at FF, in both modes::

    Startpoint: xch_tdata[21] (input port clocked by clk)
    Endpoint: u_grid_store.u_parser.tail_q[21]$_DFFE_PP_
      0.1795 ^ u_grid_store.u_alloc.c_init_q[10][5]$_DFFE_PP_/CLK   reference, early
      0.1795 v input external delay
      0.2378   data arrival time (hold4947, input535)
      0.2304 ^ u_grid_store.u_parser.tail_q[21]$_DFFE_PP_/CLK       capture
      0.2452   data required time
     -0.0075   slack (VIOLATED)

The input delay counts from a reference register near the mean arrival, which
sign-off picks again at each corner: at FF it is
``u_grid_store.u_alloc.c_init_q[10][5]``, 51 ps earlier than the capture
register. The ECO repaired hold to +8.0 ps on its own timer, before its route,
with the changed nets estimated from their global routes.

To see whether the ECO's session, which loads the slow and fast corners
together, times these ports against another reference, we timed the final
database with sign-off's SPEF in two OpenROAD sessions of our own, one with both
corners and one with the fast corner alone. Both read -7.5 ps at FF on this
path. The two-corner session picks another reference register
(``u_estimator.g_lane[1].u_lane.energy_partial_b5[26]``), but at 179.4 ps
against 179.5 ps, so the reference is not the cause. Where the 15 ps between
the ECO's estimate and the routed result come from has not been traced. The
nets that the ECO added or rerouted are the first to look at. The next step is a hold repair on
the routed ECO database with sign-off's extraction, followed by a route of the
few nets it touches.

IR report
=========

Sign-off's ``ir`` check on the final database, static at TT, with the grid fed
only at the bump points of ``signoff/clic.toml`` (each rail on a 50 um pitch,
the rails offset by half a pitch, 336 VDD and 288 VSS points on the M9 straps
under 16 um pads) and the macro powers of the limits (fakeram7_2048x39 5.0 mW,
fakeram_256x128 3.0 mW, fakeregfile_64x64 1.5 mW each):

====== ================== ===================================================
rail   worst drop         worst node
====== ================== ===================================================
VDD    12.1 mV (1.73%)    ``clock_macro_5`` at (133.27, 301.59) um, north edge
VSS    8.4 mV (1.19%)     the delay line register file at (117.99, 59.18) um
====== ================== ===================================================

These are estimates, because the SRAM views carry no power of their own.

Views
=====

``make views`` ran last, on sign-off's own extraction, and wrote the twelve
views in 18 minutes. Its check printed::

  check-views: 12 views in .../views/eco, none missing or empty
  check-views: 321 pins (191 inputs, 130 outputs) agree in clic.v, clic.lef, clic_SS.lib,
    clic_SS.spef, clic_FF.lib, clic_FF.spef, clic_TT.lib, clic_TT.spef
  check-views: clic_func.sdc, clic_shift.sdc delay every port but the clocks
  check-views: VDD on M8, M9; VSS on M8, M9; clic_SS.lib 506 arcs; clic_FF.lib 506 arcs;
    clic_TT.lib 506 arcs
  check-views PASS

``doc/pins.rst`` is the pin table of these views, and ``doc/integration.rst``
takes its model tables from them. ``signoff run --release`` was not run,
because the run did not pass.

Time and memory
===============

=============================== ============ ===================================
part                            wall clock   note
=============================== ============ ===================================
flow to the routed GDS          3 h 00 min   CI ran beside it for an hour
closing ECO to its GDS          2 h 20 min   the DRT-1231 retry cost about 45 min
sign-off and own checks         50 min       side by side
views                           18 min
whole ``make signoff``          6 h 28 min   largest process 41.7 GB (detailed route)
=============================== ============ ===================================

The run took longer than the six hours that the closure asks for. The ECO
route's stop on a pin without an access point, and the hour of CI on 8 threads
beside the flow, account for more than the excess. The machine has its 16 GB
swap file, and whether the route touched it was not checked.
