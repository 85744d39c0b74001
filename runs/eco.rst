=====================================
Closing ECO on the routed database
=====================================

Run ``eco`` starts from the routed database of run ``base`` (frozen RTL
``80eb476``, flow of ``be4166b``) and sign-off's extraction of it, and is
written by ``flow/eco.tcl``. It repairs slew and capacitance, then setup at
the slow corner with a 10 ps margin, then hold at both corners with a 15 ps
margin (8 ps from now on), under the flow's constraints (scan enable free, so that shift paths
are timed too). Cells that were there before stay locked while the new and
resized ones are legalized, and every net whose pins changed or moved loses
its wires and is routed again. It ran on 6 threads.

Timing before and after the repairs
===================================

The ECO session reads sign-off's SPEF for the slow and the fast corner, and
its figures before any change equal sign-off's to a tenth of a picosecond:

.. code-block:: text

   eco: start
   worst slack max -25.1836
   worst slack min -25.4414
   tns max -383.7545

   [INFO RSZ-0034] Found 39 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 65 buffers in 39 nets.

   [INFO RSZ-0094] Found 118 endpoints with setup violations.
   [INFO RSZ-0051] Resized 64 instances: 30 up, 0 up match, 0 down, 34 VT
   eco: after setup repair
   worst slack max 10.0949

   [INFO RSZ-0046] Found 4283 endpoints with hold violations.
   eco: after hold repair
   worst slack max 10.0949
   worst slack min 15.0001
   tns max 0.0000

   eco: 4255 cells added, 61 resized, 0 removed, 8592 nets to reroute

The hold repair counts every endpoint within its 15 ps margin, which is why
it finds 4,283 where sign-off counts 95 misses at the fast corner. The
figures after the repairs rest on estimates from global routes for the nets
that changed.

Two faults of the script came out on the way: ``report_worst_slack`` takes no
``-corner`` (STA-0562), and removing the fillers after the parasitics
estimate stops the repair with EST-0104 (inconsistent parasitics state), so
the fillers now go first.

Detailed routing
================

The incremental detailed route still runs the router's passes over the
whole die. It needed 44 to 46 GB on 6 threads, about as much as the routed
run's full detailed route on 8, and stopped in its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7766.      (pass 0, about 50 minutes)
   [INFO DRT-0199]   Number of violations = 1258.      (pass 1, about 52 minutes)
       Completing 80% with 1170 violations.            (pass 2)
   [ERROR DRT-1231] Pin u_estimator.g_lane\[1\].u_lane.u_gate.scaled_t1\[3\]\[9\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 147 DRT-1231

The script had saved no database ahead of detailed routing, so the repairs
are lost with the route. The stage is now two scripts. ``flow/eco.tcl``
ends with the repaired, legalized and partly unrouted database
(``6_eco_placed.odb``). ``flow/eco_route.tcl`` routes it, and on a stop with
DRT-1231 the make rule lists the pins that the router names, unroutes their
nets as well and routes again, up to three times. The listing was tried on
the failing log and the routed database (it unroutes the net of the pin
above, and stops with FLW-0953 on a pin that does not exist); a whole
second attempt has not run. The hold margin is now 8 ps in place of 15, so
that fewer nets change.

Second run of the repairs
=========================

The second run adds the clock leaves (``flow/clock_leaves.tcl``) ahead of
the repairs, a hold margin of 8 ps, and a save of the database before
routing. Its first try crashed in the resizer's insertion of a buffer before
a single load (a floating-point exception in ``dpl::Opendp::pointOffMacro``),
and an earlier version that rewired the leaves in the database directly
stopped the next repair with EST-0104. The script now runs the legalizer once
on the routed database first (it moved nothing, which the script checks) and
lets the resizer insert the buffers:

.. code-block:: text

   eco: 41 clock leaf buffers
   eco: after the clock leaves
   worst slack max -29.0536
   worst slack min -33.5290
   [INFO RSZ-0038] Inserted 65 buffers in 39 nets.
   [INFO RSZ-0051] Resized 94 instances: 42 up, 0 up match, 0 down, 52 VT
   [INFO RSZ-0046] Found 611 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   eco: 852 cells added, 87 resized, 0 removed, 1855 nets to reroute
   worst slack max 6.5501
   worst slack min 8.0037
   tns max 0.0000

The leaf buffers make setup 3.9 ps and hold 8.1 ps worse, since they delay
the far sinks, and the repairs take both back. With the smaller margin a
fifth as many nets change as in the first run. The leaves were judged
beforehand on placement estimates of the routed database at typical: 14
register clock pins over 60 ps before (worst 104.1 ps, an SRAM clock pin, and
74.1 ps at ``in_data0_q[22]``), none after (worst 57.3 ps). The 611 hold
endpoints are those within the 8 ps margin.

The detailed route of the second run started from that database (no pin
had to be unrouted) and was stopped after its first pass, because the
session ended. It again used 44 to 45 GB:

.. code-block:: text

   eco_route: 0 more nets unrouted for pins without access
   [INFO DRT-0199]   Number of violations = 4195.      (pass 0, 47 minutes)

Not run yet
===========

The detailed route of the second run past its first pass, the final report,
the GDS and sign-off on run ``eco``. A retry after DRT-1231 has not run. The
ECO has so far run on the routed database of the second pass only; the third
pass will need it again once it is routed.
