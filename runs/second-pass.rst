=======================================
Second pass: the frozen RTL to GDS
=======================================

Run ``base`` took the frozen RTL (``80eb476``) with the flow and constraints of
commit ``be4166b`` through the whole flow on a new machine whose build folder
started empty: synthesis, floorplan, scan swap and stitching, global
placement, repair, detailed placement, clock tree, repair after the tree,
global and detailed routing, fill cells, the final database and GDS. As in
the first pass it ran from a copy of the checkout, so that edits beside it
could not restart it. Synthesis and placement ran on 12 threads, the stages
from the placed database on 4 to 8, and detailed routing on 8.

Synthesis and placement
=======================

.. code-block:: text

   1_2_yosys.v   standard-cell instances  132549
                 without buffers and ties 125203 (7344 buffers, 2 ties)
                 SLVT share               16.3% (21638 of 132549, limit 25%)
                 CELL LIST PASS
   3_9_place.v   standard-cell instances  133654, SLVT 16.2%, CELL LIST PASS
   placement check: 6 macros, 0 findings, 0 not listed
   slow corner setup, all paths: WNS -163.1 ps, TNS -6079.2 ps, 159 failing endpoints
   slow corner setup, from registers: WNS -163.1 ps, TNS -5702.6 ps, 133 failing endpoints

These equal the CI run of ``eb4ac2b`` on the same RTL, figure for figure:
synthesis and placement repeat at a fixed thread count. Synthesis took 13
minutes and global placement 6.

Clock tree trials
=================

Three trees were built on the same placed database (``3_place.odb``) by
``flow/cts_trial.tcl``, each then given the macro clocks and the
constraints again as the flow does, and timed with placement parasitics
before any repair:

.. code-block:: text

   trial  arguments added            setup WNS  hold WNS   setup viol.  hold viol.  clk setup skew  clk hold skew
   a      (the flow's)               -164.24    -129.56    348          2673        426.53          281.68
   b      -no_insertion_delay        -213.96    -436.47    1300         3340        503.95          -520.58
   c      -balance_levels            -164.24    -129.56    348          2673        426.53          281.68

Leaving the insertion delay of the gated branches out (b) makes the tree
worse at every figure: the estimator's gated registers then arrive at 826
ps against 350 ps at the ungated delay line. ``-balance_levels`` (c)
changes nothing on this design. The flow keeps its arguments (a).

The clock skew that the timer reports is the clock gating check: a
register that drives a clock gate's enable sits at the end of the tree
(637 ps) while the gate's own clock pin is early (226 ps). Between
registers the worst hold path of trial a is a scan shift path, from a
register behind two nested gates (472 ps) into the delay line, whose
register tree starts with nine balancing buffers in series (651 ps):

.. code-block:: text

     2   27.75  395.16 ^ delaybuf_27_clk/Y (BUFx12_ASAP7_75t_L)
     1   27.00  422.16 ^ _239287_/GCLK (ICGx1_ASAP7_75t_R)
     8   24.65  471.68 ^ clkbuf_1_1__f__122282_/Y (BUFx12_ASAP7_75t_L)
    ...
     1   30.09  152.26 ^ delaybuf_71_clk/Y (BUFx12_ASAP7_75t_L)
    ... eight more delay buffers ...
     9   52.59  650.57 ^ clkbuf_leaf_204_clk_regs/Y (BUFx12_ASAP7_75t_L)
               -129.56   slack (VIOLATED)

The tree builder balances the register tree against the slowest gated
branch and leaves the faster gated branches early; that spread is what
hold repair pays for below.

Clock tree and repair
=====================

The flow's tree (trial a's arguments) joined the seven macro clock pins to
leaf nets of the register tree:

.. code-block:: text

   cts: u_delay_line.u_regfile.u_macro/wclk on clknet_leaf_581_clk_regs, 3.4 um from its buffer
   cts: u_grid_store.g_sram\[0\].u_sram.u_ram/clk on clknet_leaf_239_clk_regs, 56.0 um from its buffer
   cts: u_output_side.u_anchor_store.g_layer\[0\].u_sram.u_macro/clk on clknet_leaf_346_clk_regs, 34.3 um from its buffer

Repair after the tree, on the constraints read again with the built tree:

.. code-block:: text

   worst slack max -164.24
   worst slack min -129.56
   [INFO RSZ-0094] Found 348 endpoints with setup violations.
       final |       2 |     322 |        2 |      0 |     6 |    +0.0% |  -11.807 |      -26.6 |      -50.1 |      8 | _239368_/ENA
   [INFO RSZ-0051] Resized 322 instances: 31 up, 0 up match, 0 down, 291 VT
   [INFO RSZ-0046] Found 4864 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11174 hold buffers.
   worst slack max -11.79
   worst slack min 10.00
   tns max -48.87

The bounded worst-path repair (400 moves) took setup from -164 to -12 ps,
with 8 endpoints left, all at clock gate enables and register inputs of the
estimator. Hold repair met its 10 ps margin with 11,174 buffers (2.7% of
the area), mostly on scan shift paths between early gated branches and the
late register tree. The stage took 27 minutes on 6 threads.

Global routing
==============

.. code-block:: text

   M2             1203162        353288           29.36%             0 /  0 /  0
   M3             1658559        691884           41.72%             0 /  0 /  0
   M4             1256510         98069            7.80%             0 /  0 /  0
   M5             1344208        204877           15.24%             0 /  0 /  0
   M6             1047651         26059            2.49%             0 /  0 /  0
   M7             1072939         15502            1.44%             0 /  0 /  0
   Total          7583029       1389679           18.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1028172 um
   [INFO ANT-0002] Found 0 net violations.

No overflow, and the upper layers are nearly empty: the wiring stays on M2
and M3.

At global routing parasitics, from the stage's metrics
(``5_1_grt.json``): setup WNS -29.9 ps, TNS -1.89 ns, 188 failing
endpoints; hold WNS -1.6 ps, 3 endpoints; 156,130 instances with taps and
the tree. The stage took 25 minutes on 8 threads, most of it in pin access
and the metrics report.

Detailed routing
================

Detailed routing ran on 8 threads (10 in the first pass of the earlier
RTL, which needed 46.9 GB). Its first two passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27845.
   [INFO DRT-0267] cpu time = 05:20:08, elapsed time = 00:42:29, memory = 43073.98 (MB), peak = 45398.11 (MB)
   [INFO DRT-0199]   Number of violations = 2913.
   [INFO DRT-0267] cpu time = 07:22:08, elapsed time = 00:58:51, memory = 45304.20 (MB), peak = 47741.14 (MB)

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     72      0     59      0      3      0      4      0
   EOL                  0    132      0     75      0     35      0      7      0      1      0      0
   Metal Spacing       69     45      0    374      0     52      0     28      0      4      0      3
   Recheck              7    301      0    215      0     26      0      1      0      0      0      0
   Short                0    116      7    155      0     19      0      8      0      0      0      0
   eolKeepOut           0    660      0    248      0    148      0     36      0      3      0      0

The second pass took longer than the first, with the process at the
machine's 47 GB and 0.5 GB in swap. After it, 802,490 um of wire and
1,409,972 vias; the violations lie on M2 and M3, where the wiring is.

The router went on to its 64th pass and ended with one violation, a
spacing fault on M4 between an SRAM and the read-data wire of its
neighbour, which none of the passes from the fifth on removed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 79.     (fourth pass, 18 minutes)
   [INFO DRT-0199]   Number of violations = 1.      (fifth pass on)
   violation type: Metal Spacing
   	srcs: inst:u_grid_store.g_sram\[1\].u_sram.u_ram net:u_grid_store.g_sram\[0\].u_sram.rdata\[0\]
   	bbox = (18.8560, 219.4560) - (18.8800, 219.5040) on Layer M4
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 31550 um^2 56% utilization.
   Elapsed time: 3:20:39[h:]min:sec. CPU time: user 80038.50 sys 1215.61 (674%). Peak memory: 48886928KB.

Detailed routing took 3 hours 21 minutes in all, 802,258 um of wire. The
last fault needs an ECO on the routed database (the rdata wire rerouted
away from the neighbouring SRAM), which this run did not reach. The
kit has no antenna diode cell (GRT-0246), and the check found no antenna
violation to repair.

Own checks on the routed netlist
================================

Run on ``6_final.v`` as ``make signoff`` runs them (the commands of
``check-final``, ``scan-sim`` and ``xcheck-sim``), side by side with the
sign-off groups below:

.. code-block:: text

   netlist .../base/6_final.v (top clic)
     standard-cell instances  148386
     without buffers and ties 126416 (21690 buffers, 280 ties)
     macros                   6
     instances off the list   0
     SLVT share               15.2% (22503 of 148386, limit 25%)
   CELL LIST PASS

   chain  length  polarity   bits  mismatches  unknown
       0    2181  inverted    128           0        0
       1    2182    direct    128           0        0
       2    2181  inverted    128           0        0
       3    2182    direct    128           0        0
       4    2181  inverted    128           0        0
       5    2182    direct    128           0        0
       6    2182    direct    128           0        0
       7     230    direct    128           0        0
   SCAN SHIFT PASS
   xcheck: 478 clk edges and 45 ring_clk edges checked, 8 beats sent, 47 s of simulation
   XCHECK PASS

The scan shift simulation took 306 s in Icarus on 148,392 instances. The
outline and pin report on ``6_final.odb`` (``scripts/check_floorplan.tcl``,
the second command of ``check-final``):

.. code-block:: text

   starting utilization 53.02% (cells 18595.0 um2, macros 11221.5 um2, core 56233.5 um2), target 53% within 1.5 points
   die 190.94 x 305.64 um, aspect 1.6007, target 1.60 within 0.01
     u_grid_store.g_sram\[0\].u_sram.u_ram                    fakeram_256x128    at (2.160, 219.456) MY
     u_grid_store.g_sram\[1\].u_sram.u_ram                    fakeram_256x128    at (2.160, 135.456) MY
   south edge: 265 stream pins in the order xch rx0 cx0 rx1 cx1
   signal layers: M2 to M7
   scan: 15501 flops on chains, 2 reset synchronizer stages off them
   CHECK FLOORPLAN PASS

The last routing fault lies at (18.86, 219.46), where grid SRAM 0's lower
edge meets grid SRAM 1's upper edge: the two macros abut with no channel,
and a read-data pin of the upper one sits at that edge. A channel between
them in flow/macros.tcl is the fix at its source; it moves the floorplan
and was not made here.

The flow's own drop analysis in the final report, with the platform's
default feed and activity, reads:

.. code-block:: text

   Total power      : 7.29e-01 W
   Average IR drop  : 1.42e-02 V
   Worstcase IR drop: 2.31e-01 V
   Percentage drop  : 36.65 %

That figure feeds the grid from the flow's default points, not from the
bumps of the specification, and is not the sign-off's; signoff's ``ir``
check, with the bumps of signoff/clic.toml, is the one that counts.

Sign-off
========

The checks of ``signoff run signoff/clic.toml`` ran as six groups side by
side (``--only``, each with its own ``--out`` and ``--record``), the
routed database's groups as soon as ``6_final.odb`` existed and the decks
once the GDS did, to reach verdicts within the session. Verdicts at
landing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 119 s
           note: compared only with scan_en = 0
   PASS  crossings    5 of 5 items passed, 141 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 227 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 636 s
   PASS  mutants      2 of 2 items passed, 871 s
   FAIL  rtl          3 of 6 items passed, 1024 s
           fail outputs: 2 of 122 outputs differ from the RTL: cx1_tuser[14], cx1_tuser[16]
           fail registers: 4413 of 15261 registers' next states differ from the RTL: u_grid_store.gate_enable_q, ...
           fail macros: 15 of 667 macro inputs differ from the RTL: u_output_side.u_anchor_store.g_layer[0].u_sram.u_macro/addr_in[0], ...
           note: 1474 registers of the RTL have no partner: u_grid_store.u_can_reader.p4_source_q[3][2], ...
           note: 954 registers of the final netlist have no partner: u_delay_line.head_q[0][1015], ...
   PASS  power        4 of 4 items passed, 1406 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  corners      11 of 11 items passed, 1130 s
   PASS  parasitics   3 of 3 items passed, 1127 s
   FAIL  slack        29 of 36 items passed, 1130 s
           fail setup/func/SS: -0.025184 ns (at least 0), u_estimator.group_threshold[0][0]$_DFFE_PP_/QN to u_estimator.g_lane[1].u_lane.u_gate.energy_product_partial_t2[17]$_DFF_P_/D; 49 of 31498 endpoints miss, by 0.3838 ns in all
           fail hold/func/SS: -0.025441 ns (at least 0), rx0_tuser[12] to in_user0_q[12]$_DFFE_PP_/D; 11 of 31427 endpoints miss, by 0.1287 ns in all
           fail hold/func/FF: -0.019478 ns (at least 0), rx0_tuser[12] to in_user0_q[12]$_DFFE_PP_/D; 95 of 31427 endpoints miss, by 0.4338 ns in all
           (the shift mode's hold items read the same)
   FAIL  electrical   7 of 13 items passed, 1124 s
           fail slew/func/SS: 91 pins over; worst _239293_/SE 0.6042 ns (at most 0.32), _239296_/SE 0.599 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst _239293_/SE 0.5049 ns (at most 0.32), _239296_/SE 0.4989 ns (at most 0.32)
           (TT: 5 pins; the shift mode reads the same)
   ERROR goals        3 of 4 items passed, 0 s
           error die_aspect: this run measured no figure die_height_um; ...

The ``goals`` error comes from splitting the run: the die's height is a
figure of the layout group, and the function group that judged the goals
had none. The outline report above measures the aspect at 1.6007, inside
the goal's 1.59 to 1.61, but signoff has not judged it.

runs/signoff.csv is the union of the figures that the groups wrote with
``--record`` (each group wrote its own copy of the file), as far as they
had finished at landing.

The final GDS
=============

The flow's merge of the GDS stopped on the first try:

.. code-block:: text

   [INFO] GDS_ALLOW_EMPTY=fakeram.* fakeregfile.*
   [ERROR] LEF Cell 'fakeregfile_64x64' has no matching GDS/OAS cell. Cell will be empty.
   [ERROR] LEF Cell 'fakeram_256x128' has no matching GDS/OAS cell. Cell will be empty.
   [ERROR] LEF Cell 'fakeram7_2048x39' has no matching GDS/OAS cell. Cell will be empty.
   Command exited with non-zero status 3

The merge script reads ``GDS_ALLOW_EMPTY`` as one regular expression, and
flow/config.mk gave it two patterns with a space between them, which
match no cell. flow/flow.mk now passes ``fake.*`` to every ORFS call (a
change to config.mk would have restarted the layout from the floorplan),
and the merge then wrote ``6_final.gds`` (180 MB) in 27 seconds. The
``drc`` and ``lvs`` checks started on it 20 minutes before landing:
``lvs`` passed (7 of 7 items, 351 s; signoff traces metal and vias to
the cells' pins, since the kit has no LVS deck), and ``drc`` was still
running at landing.

Not reached at landing
======================

Still running when the session landed, so without a verdict: ``drc``; ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` of the
timing group;
``macros``, ``routing`` and ``ir`` of the layout group; the
hand-off views.

The ``rtl`` failure stands against passing ``equiv`` (routed netlist
against synthesized, by proof) and ``gatesim`` (the bench on both
netlists, from three random starts and all ones). So the routed netlist
keeps the synthesized one's function, and the difference lies between the
RTL and synthesis, or in how the check pairs registers that synthesis
merged or renamed (1,474 and 954 without a partner). Its cause was not
studied in this session; it stands in signoff/pending.
``make signoff`` has not run as one command.

Setup at sign-off (-25.2 ps, 49 endpoints) lies between the flow's figure
after the tree (-11.8 ps) and at global routing (-29.9 ps). The hold
misses start at input ports (rx0_tuser into the input register), where
the flow's own view after its hold repair read +10 ps; why sign-off reads
them up to 25 ps short was not traced. The slew misses are the clock
gates' test-enable pins at the end of the scan-enable tree; why the flow's
repair left them was not traced either. Each is for a scripted ECO on the
routed database, which this session did not reach.
