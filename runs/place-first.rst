=================================
First placement at two layers
=================================

Run ``ntd``: the flow on the RTL of commit ``219f037``: synthesis, floorplan, power grid, scan swap and stitching, and global
placement, on 4 threads. Synthesis took 12 minutes and global placement 6.

Timing-driven global placement
==============================

The first attempt (variant ``layers2``, the netlist of commit ``fb2afac``)
placed with timing at both corners. Its first timing-driven repair_design
call, on 131,335 nets at 63% overflow, printed no progress in 55 minutes and
was stopped:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 249, overflow: 0.633, keep resizer changes at: 1, HPWL: 495104988
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    131335

We set ``GPL_TIMING_DRIVEN = 0`` so that placement finishes within CI's time,
and report timing after placement instead.

Floorplan and scan
==================

.. code-block:: text

   starting utilization 53.04% (cells 18727.6 um2, macros 11221.5 um2, core 56464.7 um2), target 53% within 1.5 points
   die 191.38 x 306.18 um, aspect 1.5999, target 1.60 within 0.01
   south band: 131.8 um tall, 44.5% full at placement
   south edge: 265 stream pins in the order xch rx0 cx0 rx1 cx1
   signal layers: M2 to M7
   scan: 15683 flops on chains, 2 reset synchronizer stages off them
   CHECK FLOORPLAN PASS

``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions, constrained and sdc in both modes and every corner.

Placed timing
=============

At the slow corner, with placement parasitics and no repair yet:

.. code-block:: text

   slow corner setup: WNS -2756.8 ps, TNS -21182984.7 ps, 16465 failing endpoints
   scan_en (input)   u_output_side.u_lane0.difference_q[27]$_DFF_P_/SE   -2756.83

The CI run of commit ``48f69c6`` read -2,611 ps and -19,772 ns over 16,459
endpoints, with the same worst paths. The worst paths all start at ``scan_en``, whose 15,700 loads are not buffered
before the resizer runs (placement step 3_4), so this figure says nothing yet
about the datapath. Paths launched by registers, in the same CI run:

.. code-block:: text

   slow corner setup, from registers: WNS -328.1 ps, TNS -46762.3 ps, 597 failing endpoints
   u_grid_store.read_data_q[0][227]$_DFFE_PP_/QN  u_estimator.g_lane[1].u_lane.correlator[0][81]$_DFFE_PP_/D  -328.11

The worst of them run from the grid store's read register through the
estimator's sign fan-out (each layer's DMRS sign drives the 84 adder inputs of
both lanes) into a 21-bit three-operand add in one cycle. Buffering that
fan-out, or one more cycle for the correlator, is the RTL change it calls
for; the second needs the anchor delivery budget of the specification moved.
The target of the trial netlist (WNS no worse than -50 ps) is open: repair_design and detailed placement (steps 3_4 and 3_5)
have not run on this netlist. The unit engineers' unplaced estimates put the
canceller lanes about 500 ps short and the estimator's adders near the limit
(see runs/synth-layers.rst).

Placement check
===============

In run ``ntd`` ``flow/check_place.tcl`` found 36 findings, all in
``check_setup``: 35 unconstrained endpoints, the enable pins of clock gates
that synthesis put behind the grid store's own clock gate and the scan inputs
of flops clocked by them. The CI run of commit ``48f69c6`` from a clean
checkout synthesized and placed the same design again and found none:

.. code-block:: text

   placement check: 6 macros, 0 findings, 0 not listed
   CELL LIST PASS

Run ``ntd`` took its flow scripts from the work tree of that time, which we
did not keep, so we have not found which change removed the findings.
``flow/place_misses.txt`` lists known findings that the check may report
without failing; it is empty.
