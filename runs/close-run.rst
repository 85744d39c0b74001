========================================
Full run to sign-off (run close)
========================================

Run ``close`` is the first full run of the current flow: timing-driven global
placement by default, the constant registers kept through synthesis, the scan
chains in leaf order, and both ECO rounds. It gave **SIGNOFF PASS** for
``clic``: 29 checks passed, ``rtl`` among them, and none failed or open
(antenna, rebuilt, levels, faults and record are not applicable). The project's
own checks on its final netlist passed too.

How it ran
==========

``make signoff`` ran in ``/work/main`` with ``build/`` linked to a build
folder whose synthesis came from run ``tdk`` (``5496912``, 07:49 to 08:02 UTC).
The synthesis inputs are the same at ``a7eb423``, so make started at the
floorplan. ORFS ran on 8 threads and sign-off on 8 jobs. It ran in two
invocations:

1. ``a7eb423``, 10:45 UTC: floorplan, placement, tree, global and detailed
   routing, the final report, the first ECO round, sign-off's extraction of
   it, and the second round. Its second round found one slew miss that it
   could not mend (below), so this invocation was stopped at 14:41, ten
   minutes into that round's route.
2. ``41b3bbc``, 14:42 UTC: the second round again with the port buffer, its
   route, report and GDS, sign-off and the own checks beside it, and the
   views. Nothing before the second round ran again.

So this is not one uninterrupted ``make signoff`` from an empty folder, and
no such run of ``41b3bbc`` has been made. Every stage's inputs are those of
``41b3bbc``, which changed only ``flow/eco2.tcl`` and ``flow/flow.mk``'s ECO2
rule after the first invocation.

Stages
======

The times are each stage's own (ORFS's ``Elapsed time`` lines and the files'
dates). The sum leaves out the stopped second round (about 20 minutes).

============================== ========== ============ =======================================================
stage                          elapsed    peak memory  result
============================== ========== ============ =======================================================
synthesis (run tdk)            12 min     1.3 GB       132,010 cells
floorplan, power grid          6 min      1.4 GB       frozen die 190.94 x 305.64 um
placement                      49 min     2.5 GB       WNS +24.8 ps, TNS 0 after global placement (30 min 21 s)
clock tree and repair          11 min     3.2 GB       setup +10.49 ps, hold +8.00 ps, 1,575 hold buffers
global route and repair        14 min     4.2 GB       no overflow, setup +10.60 ps, 166 more hold buffers
detailed route                 63 min     40.6 GB      23,045, 1,714, 742, 10, 1, 1 and 0 violations
fill, final report, GDS        18 min     5.1 GB       routed database at 13:29
first ECO round, repair        6 min                   hold -18.5 to +8.0 ps, 103 hold buffers, 338 nets
first ECO round, route         38 min     39.2 GB      481, 40, 27 and 0 violations (router 30 min 45 s)
sign-off's extraction          9 min                   of the first round's routed database
second ECO round               7 min      5.1 GB       15 swaps, 16 hold buffers and 1 port buffer, 34 nets
second ECO round, route        28 min     39.2 GB      129, 6, 6 and 0 violations (router 22 min 17 s)
report and GDS                 11 min                  final database at 15:17, GDS at 15:26
sign-off                       27 min                  SIGNOFF PASS, 29 passed
views                          9 min                   12 views, check-views PASS (see below)
============================== ========== ============ =======================================================

From synthesis to the sign-off verdict the stages add up to 4 h 59 min, and
with the views to 5 h 08 min, within the six hours, because no ECO route stopped on DRT-1231 this time.
No swap was used (``free -m`` every 30 s); the largest process was the
router's at 40.6 GB. CI ran beside the first 90 minutes (placement and tree).

Placement and the scan order
============================

Global placement was timing-driven (``CLIC_GPL_ARGS = -timing_driven``)::

    Took 1821 seconds: global_placement -density 0.6 ... -routability_driven ... -timing_driven
    slow corner setup, all paths: WNS 24.8 ps, TNS 0.0 ps, 0 failing endpoints

The tree stage's scan order, which stopped run ``tdk`` with FLW-0944, now
follows the placer's buffers on chain nets::

    scan order: 20 buffers left without loads by the stitch removed
    scan order: 8414 to 1949 hops between leaves, 46447 to 36588 um of scan wire (pin to pin, Manhattan)

The port buffer of the second round
===================================

On sign-off's extraction of the first round, the second round counted one
slew miss, which neither round's repair had mended::

    _160352_/B                            320.0000  320.1300   -0.1300 (VIOLATED)

``_160352_`` is the core reset gate (NOR2x1), and its B pin is on
``test_mode``, which comes straight from its port with no buffer. The flow's
SDC holds ``test_mode`` by case analysis in both modes, and ``repair_design``
leaves such a net alone. On the wirelength-driven placement of the clean run
the gate sat near enough to the port; here its wire is longer. Sign-off's
electrical check reads the same slew, so the run would have failed there.
``flow/eco2.tcl`` now gives an input port whose net is over a slew or
capacitance limit a buffer beside the port (``ECO2_PORT_BUFFER``, BUFx4)::

    eco2: buffer eco2_port_010147 at input port test_mode (BUFx4_ASAP7_75t_R)
    eco2: slew and capacitance misses after the port buffers 0

The cause lies before the tree: ``test_mode`` has no buffer of its own
(doc/plan.rst, Scan enable, says it needs none). A buffer at the port in
``flow/scan_stitch.tcl``, beside the scan enable tree, would keep it out of
the ECO. That change starts at placement and was not made in this run.

Sign-off
========

::

    SIGNOFF PASS clic: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============== =====================================================================================
check          figures
============== =====================================================================================
slack          setup +30.2 ps at SS (estimator lane 1 energy product), hold +13.6 ps at SS
               (xch_tdata[11] into the parser), +10.6 ps at TT, +4.5 ps at FF; shift mode alike
               for hold, setup +500 ps at SS
electrical     0 pins over at every corner; worst slew 0.298 ns of 0.32 at SS
clocks         clock-pin slew 46.9 ps at TT (at most 60); port registers within 33.4 ps of the
               mean on clk (at most 50) and 40.5 ps on ring_clk; skew figure 95.7 ps
rtl            7 of 7 items: 122 of 122 outputs and 16,432 of 16,449 next states proved; 17 of
               48,930 compare points rest on 20,000 random cycles
ir             VDD 1.51% (10.6 mV), VSS 1.19% (8.3 mV), estimates (typical-only SRAM views)
drc, lvs       pass; drc ran on 124 of 620 windows, 27,737 markers in the 16 stock rules
routing        0 of 135,121 signal nets open, 0 violations, 697,255 um of wire
power          82.3 mW at TT on the workload run (estimate)
frozen         the ECO added 186 cells, resized 15, moved none; 392 nets rerouted
goals          die 58,359 um2, aspect 1.6007
============== =====================================================================================

The rtl check's note: "nothing fails under the pending row clic:rtl in
signoff 1.6d: remove the row if its fault is mended". The row is removed.

Own checks on the final netlist (``build/signoff/own_checks.log``): CELL LIST
PASS (synthesized and final netlists), CHECK FLOORPLAN PASS, SCAN SHIFT PASS,
XCHECK PASS.

Clock tree on the final database
================================

``flow/clock_report.tcl`` on the second round's final database and SPEF::

    registers of clk: 15291, insertion 257.7 to 363.6 ps, mean 324.5, skew 105.9 ps   (slow)
    macro clock pins: 15.2 ps early to 13.2 ps late against the register mean        (slow)
    clock-pin slew: worst 46.9 ps, 0 of 16436 pins over 60 ps                         (typical)
    cells: hold 1909

Against doc/plan.rst's budget: insertion (at most 480 ps), the macros (40 ps
early to 20 ps late), the clock-pin slew (60 ps at TT) and the hold buffers
(3,500) are met. The skew, 105.9 ps against 100, is not: the release run,
placed by wirelength, read 73.4 ps. That stays open as ``clic-clock-skew``.
The tree stage read 145.7 ps on placement estimates, against 113.7 ps in
run ``order``, so the timing-driven placement spreads the leaves further.

A session on the final database with sign-off's SS extraction and the
functional constraints (``get_property arrival_max_rise`` on every register
clock pin) shows where the skew comes from. Three registers set it:

=========================================== ============ =============================================
register                                    arrival (ps) leaf driver
=========================================== ============ =============================================
``u_estimator.j_b2[1]``, ``j_b2[5]``        257.7        ``u_estimator.u_clock_gate.u_icg_clone278``,
                                                         2 sinks, its clock pin at 233.8 ps
``u_delay_line.write_data_q[43]``           265.2        ``clock_leaf_clk_39``, 1 sink
every other register of clk (15,288)        290.8 to     groups of up to 24 sinks
                                            363.6
=========================================== ============ =============================================

Without those two drivers the registers of clk would span 72.8 ps. The small
groups come from ``flow/clock_groups.tcl``, which leaves a group of one or
two sinks where a gate's clone or a free leaf has few neighbours, and the
tree builder reaches their drivers early and they drive little. Merging such
groups into a neighbour, or loading their drivers as much as a full group, is
the fix to try; it starts at the tree stage.

Pictures
========

``make pictures-of`` on the final database: ``close-units.png`` (cells by
unit), ``close-density.png`` (1,643 tiles of 5 um with cells: mean 47%, 95th
percentile 65%, highest 76% at (25, 220) um, 15 tiles over 70%) and
``close-clock.png`` (941 buffers and inverters on clk, 142 of them dummy
loads, 901 clock gates, 9 stages from the port at most).

Views
=====

``make signoff`` wrote all twelve views (15:55 to 16:03), then stopped on the
port timing table: ``scripts/port_timing.py`` interpolated clock-to-output
only inside a model's load table, and ``xch_tready``'s table starts at
11.52 fF, above the constraints' 5 fF, because its driver is a large buffer::

    port timing FAIL: load 5.0 fF lies outside the table

The script now extrapolates along the line through the two nearest loads, as
a timer does, and marks such figures. ``make views`` with sign-off's
extraction then wrote the table and passed ``check-views`` on the same views
(1 min 19 s), and ``make check-views-bad`` failed as it should on all seven
broken copies (23 min)::

    check-views: 321 pins (191 inputs, 130 outputs) agree in clic.v, clic.lef, clic_SS.lib, ...
    check-views PASS

``make pin-order`` wrote ``doc/pins.rst`` again: the south pins are where
they were, and the north pins moved with the placement.

Not run or not checked
======================

* An uninterrupted ``make signoff`` of ``41b3bbc`` from an empty build
  folder; the time above is a sum of stages.
* The new port buffer's parse guard (``FLW-0966``) was not seen to fail on a
  bad input.
* ``make hold-report`` on this run's global routing, so its 1,741 hold
  buffers at global routing are not classed.
* The port timing script's extrapolation was checked by hand on a table of
  three loads (below, inside and above it) and seen to fail on a table whose
  loads do not rise and on tables of the wrong length; it has no bad-input
  target of its own.
