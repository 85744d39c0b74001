=====================================
First pass from RTL to GDS, run base
=====================================

Run ``base`` took the RTL of commit ``8387420`` (grid readers fixed) through
the whole flow with the flow scripts of commit ``b9fb2a1`` and the
constraints of ``ecddf85``: synthesis, floorplan, scan swap and stitching,
global placement, repair, detailed placement, clock tree, repair after the
tree, global and detailed routing, fill and the final views. Synthesis and
placement ran on 8 threads, routing on 10. The run is a first pass to put
every check on a real layout, and its timing is far from closed.

The flow ran from a copy of the checkout under the build folder, because
ORFS starts synthesis again whenever an RTL file is newer than its netlist,
and the RTL was being edited beside the run. Two starts were lost that way
before the copy was made.

Synthesis and floorplan
=======================

.. code-block:: text

   standard-cell instances  134724
   without buffers and ties 127049 (7673 buffers, 2 ties)
   SLVT share               10.3% (13886 of 134724, limit 25%)
   CELL LIST PASS
   outline: cells 18679.6 um2, macros 11221.5 um2, core 186.95 x 301.86 um (53.0% full), die 191.27 x 306.18 um, aspect 1.6008
   north band 170.00 um tall, channels 40.00 um, south band 131.86 um tall, 77% full with every cell in it
   placement check: 6 macros, 0 findings, 0 not listed

``signoff run --only size`` on the netlist: 134,450 cells, within the size
check's ceiling of 150,000.

Placement
=========

After global placement, at the slow corner with placement parasitics and
before any repair:

.. code-block:: text

   slow corner setup, all paths: WNS -2207.8 ps, TNS -22157982.8 ps, 16805 failing endpoints
   slow corner setup, from registers: WNS -416.3 ps, TNS -85062.5 ps, 958 failing endpoints

Every failing endpoint of the first line had the free scan enable as its
worst start: the flow leaves ``scan_en`` free so that shift paths get hold
repair, and the timer then timed it at 1 ns into 16,000 scan-enable pins. The
constraints now declare the free enable's own paths untimed in the flow
(commits ``ecddf85`` and ``e8e40a9``). Sign-off holds it by case analysis in
each mode and never reads that branch. The first of the two commits gave it
ten cycles instead, which the crossing bound overrides on its paths into
``ring_clk`` flops, so the tree step below still saw them.

The register-launched groups, by endpoint:

.. code-block:: text

   u_estimator.g_lane[1].u_lane.correlator[0]      58  -416.3  from u_grid_store.read_data_q[0][167]
   u_estimator.g_lane[0].u_lane.correlator[0]      57  -372.9  from u_grid_store.read_data_q[0][167]
   u_estimator.g_lane[1].u_lane.real_partial_b3    53  -220.1  from u_estimator.unit_b2
   u_output_side.u_lane0.g_layer[0].u_product      14  -160.6  from ...u_product.k3_sum_q[4]
   u_estimator.g_lane[1].u_lane.u_gate            154  -141.6  from ...u_gate.total_power_t4[8]
   u_output_side.g_lane[0].g_layer[1].u_interpolator  16  -144.1  from u_output_side.u_control.hold_first_pipe[7]

Repair before the tree (3_4) buffered 229 nets with 537 buffers and resized
137 cells in 83 seconds.

Timing repair at this size
==========================

On the placed database of an earlier netlist (variant ``rtest``, not a
decision run of its own), the stock full repair (``repair_timing -repair_tns
100``) found 14,761 failing endpoints and printed no second line in 25
minutes. Repair of the worst path alone (``-repair_tns 0``) moved WNS from
-608 to -375 ps in 130 moves and to -290 ps in 1,240 moves (45 minutes).
The flow therefore repairs the worst path for at most 400 moves after the
tree and leaves the rest to the RTL.

Clock tree
==========

The tree builder took 69 seconds and inserted 82 delay buffers to balance
the branches behind clock gates. The SRAMs' clock pins, taken off before the
tree, joined leaf nets of the register tree:

.. code-block:: text

   cts: u_delay_line.u_regfile.u_macro/wclk on clknet_leaf_576_clk_regs, 9.8 um from its buffer
   cts: u_grid_store.g_sram\[0\].u_sram.u_ram/clk on clknet_leaf_198_clk_regs, 44.8 um from its buffer
   cts: u_output_side.u_anchor_store.g_layer\[0\].u_sram.u_macro/clk on clknet_leaf_317_clk_regs, 35.5 um from its buffer

Before repair the worst setup path ran from ``scan_en`` to a ring-clock
flop's SE pin (-963.9 ps), and the 400 moves went there (-646.3 ps after
them). Hold repair then inserted 11,365 buffers and ended at +10 ps, the
margin asked for. Read again with the present constraints, the tree's
database gives:

.. code-block:: text

   worst slack max -370.99
   worst slack min -40.57
   Clock clk
    698.97 source latency u_estimator.hold_count[1]$_SDFFE_PP0P_/CLK ^
   -265.87 target latency u_estimator.u_clock_gate.u_icg/CLK ^
    445.70 setup skew

The worst path starts at the grid read register at 654 ps of clock latency
(ten delay buffers in series ahead of a clock gate) and ends in the
estimator's gated clock domain at 552 ps. Its logic is 1,094 ps, of which
about 400 ps is a serial chain of seven buffers that the repair built to
drive the DMRS sign into the correlator adders. Both halves point at the RTL
(a sign decode register duplicated by lane and layer) and at the tree (the
balancing chains behind the clock gates), and neither was changed in this
run.

Routing
=======

Global routing ended without overflow (M2 29%, M3 41%, M4 7.6%, M5 15.6%
of their capacity, 1,032,711 um of wire on 149,923 nets). Detailed routing
ran on 10 threads. Its first pass took 45 minutes and left 28,596
violations on 808,304 um of wire and 1,455,214 vias:

.. code-block:: text

   [INFO DRT-0267] cpu time = 07:06:06, elapsed time = 00:45:11, memory = 45323.93 (MB), peak = 46884.0
   [INFO DRT-0199]   Number of violations = 28596.

At 46.9 GB it reached the machine's 47 GB of memory, and a 16 GB swap file
was added outside the project while it ran so that it would not be killed.
A later run should route on fewer threads, or start from a smaller netlist.

Detailed routing went on: its second pass left 3,124 violations (from
28,596) after 65 minutes in all, its third 1,743, and the fourth was running
when this record was written. No routed database, GDS or sign-off run on a routed
layout exists yet.

The frozen RTL at global placement
==================================

The CI run of commit ``eb4ac2b`` (frozen RTL ``80eb476``, scan enable
bounded instead of untimed) synthesized, floorplanned and placed the design
from a clean checkout:

.. code-block:: text

   outline: cells 18577.8 um2, macros 11221.5 um2, core 186.62 x 301.32 um (53.0% full), die 190.94 x 305.64 um, aspect 1.6007
   starting utilization 53.02% (cells 18595.0 um2, macros 11221.5 um2, core 56233.5 um2), target 53% within 1.5 points
   slow corner setup, all paths: WNS -163.1 ps, TNS -6079.2 ps, 159 failing endpoints
   slow corner setup, from registers: WNS -163.1 ps, TNS -5702.6 ps, 133 failing endpoints
   u_output_side.u_control.user1_pipe[0][151]$_DFF_P_/QN (clic) cx1_tuser[15] (output)  -163.12
   u_delay_line.head_q[0][2582]$_DFF_P_/QN  u_output_side.u_anchor_store.g_layer[1].u_sram.address_q[8]$_DFF_P_/D  -155.36

Before repair, the worst register-launched slack moved from -416 to -163 ps
and the failing endpoints from 958 to 133. The paths that remain are long
wires rather than deep logic: an output register placed far from its pin
on the south edge, and the delay line's sideband crossing the die to the
anchor store's address register in the north band. Both are for placement
(timing-driven placement, or a placement region for the output registers)
and repair, which this run did not do. The false path tried first for the
scan enable left its 15,615 pins unconstrained, and the placement check
failed on them (CI run of ``4969df2``).

=============== ================ ================ ==========
figure          run base         CI run           change
                (8387420)        (eb4ac2b)
=============== ================ ================ ==========
die             191.27 x 306.18  190.94 x 305.64
WNS, registers  -416.3 ps        -163.1 ps        +253 ps
TNS, registers  -85.1 ns         -5.7 ns
failing ends    958              133
=============== ================ ================ ==========

The same CI run simulated the placed netlist (141,398 instances) in Icarus:

.. code-block:: text

   chain  length  polarity   bits  mismatches  unknown
       0    2181  inverted    128           0        0
       ...
       7     230    direct    128           0        0
   SCAN SHIFT PASS
   scan-sim-bad: moved SI pin failed as it should
   scan-sim-bad: moved SE pin changed chains [5], failed in chain 5 alone as it should
   scan-sim-bad: unparsed netlist line failed as it should
   xcheck: 478 clk edges and 45 ring_clk edges checked, 8 beats sent, 34 s of simulation
   XCHECK PASS
   xcheck-sim-bad: a run without core reset failed as it should

The reset simulation checks TLAST, the flags and ``ring_out_data`` only while
their TVALID or valid is high. They are unknown while it is low for up to 71
core cycles after reset, because the output sideband pipeline is not reset,
which the interface allows. ``scan_out`` is unknown in functional mode and is
not checked there.
