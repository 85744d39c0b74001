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

Not run yet
===========

The ECO's detailed route to the end, the final report, the GDS and
sign-off on run ``eco``. The clock-pin slew at typical (clocks check) is not
in the ECO yet.
