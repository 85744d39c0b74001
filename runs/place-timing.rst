===============================
Timing-driven global placement
===============================

Run ``td`` placed the release netlist (132,112 cells) with the placer's timing
mode on 4 threads. It started from the release run's synthesis and floorplan:
steps 1_synth to 3_2_place_iop were made again in the run's own build folder
and gave the same database checksums as the release run. The machine was
running a detailed route of another build beside it, so the wall times are
on a loaded machine.

Why it never finished
=====================

ORFS's ``GPL_TIMING_DRIVEN = 1`` calls ``remove_buffers`` before placement.
That removes the 7,296 buffers that synthesis put in and keeps the scan enable
tree, whose 1,168 buffers are untouchable until ``flow/post_place.tcl``. At
this point ``scan_en`` drives 16 trunk buffers and ``test_mode`` two pins, so
neither is a large net. The placer's first repair then stalled as in
runs/place-first.rst:

.. code-block:: text

   [INFO RSZ-0026] Removed 7296 buffers.
   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 251, overflow: 0.632, keep resizer changes at: 1, HPWL: 481624400
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    127294

Every gdb stack of the process was in ``RepairDesign::repairNet``, inside a
delay update (``GraphDelayCalc::findDelays``). Probes on ``repairDriver`` and
``findDelays`` counted 17 calls of each in 20 s, so the repair fixed under one net a second
and would have needed about 40 hours for its 127,294 drivers. We stopped it
after 4 minutes. We did not trace why each delay update reaches so far.

With the synthesis buffers kept (``GPL_TIMING_DRIVEN = 0`` and
``-timing_driven`` given to ``global_placement`` directly), the first repair
stopped at once on the scan enable:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_en_trunk_2/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

With ``scan_en`` untouchable as well, the repair takes seconds. After each
repair, the resizer rebuffers every driver. At the first reweight point this
pass spent 5 minutes before its first progress line. A profile put nearly all
of that time in counting the pins on the nets of each buffer, the supply nets
of about 140,000 pins each included (``dbNetITermItr::size``). It then
rebuffered 125,535 drivers in about 23 minutes. At the second point (overflow 0.194) it took about
3 minutes.

.. code-block:: text

   [INFO RSZ-0038] Inserted 379 buffers in 177 nets.
       final |     -1.3% |    7675 |     2580 |         0
   [INFO GPL-0107] Timing-driven: repair_design delta area: -318.661 um^2 (-1.59%)
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO RSZ-0038] Inserted 112 buffers in 90 nets.
       final |     +0.4% |    2692 |     4206 |         0
   [INFO GPL-1013] Total timing-driven delta area: -170.28 (-0.85%)
   Took 2040 seconds: global_placement -density 0.6 -pad_left 0 -pad_right 0 -routability_driven -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05 -timing_driven

The flow now keeps ORFS's switch off and asks for the timing mode through
``CLIC_GPL_ARGS``, which ``flow/pre_place.tcl`` adds to the placer's
arguments. An empty ``CLIC_GPL_ARGS`` gives wirelength-driven placement. The
same hook makes ``scan_en`` untouchable for the placement step, and
``flow/post_place.tcl`` frees it again for the resizer. The layout pictures
count the placer's buffers (``place`` followed by a number) as repair
buffers.

Results
=======

``flow/report_place.tcl`` at the slow corner with placement parasitics:

.. code-block:: text

   slow corner setup, all paths: WNS 45.7 ps, TNS 0.0 ps, 0 failing endpoints
   slow corner setup, from registers: WNS 75.7 ps, TNS 0.0 ps, 0 failing endpoints
   xch_tvalid (input)   u_grid_store.u_parser.head_q[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   45.74

=============================== ============================ ==============================
figure                          release (wirelength-driven)  td (timing-driven)
=============================== ============================ ==============================
WNS at SS, all paths            -226.6 ps                    +45.7 ps
TNS at SS                       -5,588 ps                    0
failing endpoints               130                          0
WNS at SS, from registers       -226.6 ps                    +75.7 ps
slack at cx1_tuser[2]           -226.6 ps                    +132.9 ps
user1_pipe[1..8] spread (um)    x 54 to 60, y 211 to 220     x 54.8 to 158.4, y 35.2 to 240.4
HPWL at the end                 656,106 um                   567,648 um
standard-cell area              18,922.3 um2                 18,751.9 um2
global_placement                90 s                         2,040 s
step 3_3, wall time             249 s                        2,210 s
step 3_3, peak memory           2,143 MB                     2,463 MB
placement check                 0 findings                   0 findings
=============================== ============================ ==============================

The target of -50 ps after global placement is met. The slack at
``cx1_tuser[2]``, the spread of the output pipeline and the buffer count
(5,697 BUF cells) come from a query of the same database, not from the
flow's report, and the release run's spread is that of run p5. Note that the
timing-driven figure already includes the placer's own repairs, whereas the
wirelength-driven placement has none until step 3_4. The SRAM paths rest on
typical-only views and are estimates.

The cells by unit (``make pictures-of`` on run ``td``) sit much as in run p4:
the exchange parser and regenerator beside G1, the estimator in the south
band, the lanes around the anchor SRAMs and along the east edge, the delay
line along the west and south edges. Neither placement keeps the exchange
parser and the lanes in the south band of doc/plan.rst.

.. image:: place-timing-units.png
   :alt: cells of run td by unit after timing-driven global placement

Other checks
============

With ``CLIC_GPL_ARGS`` empty and the new hooks, step 3_3 (run ``wl``, the same
start) wrote a database with the release run's checksum (``b4848b28e88c``),
so wirelength-driven placement is unchanged. ``make scan-sim`` on run
``td``'s placed netlist shifted 128 bits through each of the eight chains
without a mismatch (``SCAN SHIFT PASS``), and ``make xcheck-sim`` on the same
netlist released both resets and passed 8 beats of traffic (``XCHECK PASS``).

The current netlist
===================

The full run ``tdk`` of ``5496912`` (timing-driven placement and the
constant registers kept through synthesis, 8 threads, beside CI) and the CI
run of ``34f48de`` on the same inputs report the same after global
placement::

    slow corner setup, all paths: WNS 24.8 ps, TNS 0.0 ps, 0 failing endpoints
    slow corner setup, from registers: WNS 24.8 ps, TNS 0.0 ps, 0 failing endpoints

Step 3_3 took 31 min 21 s and 2.5 GB in run ``tdk``. Its tree stage then
stopped in ``flow/scan_order.tcl``::

    [ERROR FLW-0944] chain 0 breaks after 12 flops at _010342_

The placer's repair put ``place7011`` (BUFx3) on the QN net of
``u_output_side.u_scaled_symbols.level_i_q[1][3]``, and the next flop's SI
now hangs behind it with functional loads. The chain tracer follows QN nets
to SI pins directly, so it stops there. The scan shift simulation of CI passes
on such a placement, so the chains work.

The tracer now follows buffers (``a7eb423``): from each flop's QN net it
walks through every BUF cell to the next SI pin or to the scan-out port, and
the stitch joins each SI to its flop's QN net itself, then removes the
buffers that are left without loads. In a throwaway session on run ``tdk``'s
``3_place.odb`` (scan order alone, without the clock groups), all eight
chains traced (2,184 to 2,185 flops on the core chains, 229 on the ring
chain), were stitched again and traced again in their new order, and 20
buffers were removed (138,520 to 138,500 instances, 2 min 25 s). With that,
``CLIC_GPL_ARGS`` is ``-timing_driven`` by default again.

Run close
=========

With the tracer fixed, the full run ``close`` (``close-run.rst``) took the
timing-driven placement of the current netlist through the tree, routing,
both ECO rounds and sign-off: +24.8 ps after global placement, +10.49 ps
setup and +8.00 ps hold after the tree, +10.60 ps at global routing, and
SIGNOFF PASS with setup +30.2 ps at SS on sign-off's extraction. The placer's
picture of that run is ``close-units.png``. Two costs showed: the clock skew
of the registers on the final database rose to 105.9 ps at SS (73.4 ps on
the release run's wirelength-driven placement), and ``test_mode``'s wire to
the core reset gate grew past the slew limit, which the second ECO round now
buffers.

Not checked (before run close)
==============================

* ``make flow-place`` with the committed settings. Run ``td`` took them from
  the make command line, with a first version of ``flow/pre_place.tcl`` that
  held the same two commands.
* Every stage after 3_3 on this placement: repair, detailed placement, clock
  tree, hold buffers, routing, and the early sign-off checks.
* ``make scan-sim-bad`` and ``make xcheck-sim-bad`` on this netlist.
* The CI time. Placement gets about 33 minutes longer.

A build folder seeded with another run's ``1_*`` and ``2_*`` files also needs
its ``clock_period.txt``. Without it ORFS writes the file anew, and the newer
file makes it synthesize and floorplan again (16 minutes here).
