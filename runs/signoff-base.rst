==========================================
Whole sign-off of the routed frozen RTL
==========================================

``make signoff`` ran as one command on the build of run ``base`` (frozen RTL
``80eb476``, flow of ``be4166b``), whose stages were all up to date, so that
only the hand-off views, the project's own checks and ``signoff run
signoff/clic.toml -j 8 --record`` ran. It took 77 minutes and gave a verdict on
every check in both modes.

.. code-block:: text

   SIGNOFF FAIL clic (not signed off): 22 passed; failed: routing, drc, clocks;
   open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed first: CELL LIST PASS on the routed netlist (148,386
cells, SLVT 15.2%), CHECK FLOORPLAN PASS on 6_final.odb, the scan shift
simulation of eight chains and the four-state reset simulation.

Passed
======

lock, design, bench, coverage, mutants (survivors 17 and 95 as before),
gatesim (24 of 24), size, structure, equiv, crossings, placement, macros,
grid, lvs (metal and vias traced to the cells' pins, the kit has no deck),
power, ir, parasitics, corners, exceptions, constrained, sdc and goals
(die aspect 1.6007).

.. code-block:: text

   ir     drop/VDD  1.5021 % (at most 2), 10.5 mV at clkload35 (56.403, 277.29)
          drop/VSS  1.849 % (at most 2), 12.9 mV at u_delay_line.u_regfile.u_macro (117.988, 59.808)
   power  total     84.71 mW on the run test=workload, mode func, corner TT

Power and IR drop are estimates, since the SRAM and register-file views are
typical-only and carry no power of their own beyond Liberty.

Failed and open
===============

.. code-block:: text

   FAIL routing  rules/Metal_Spacing/M4: 1 ... inst:u_grid_store.g_sram[1].u_sram.u_ram and
                 u_grid_store.g_sram[0].u_sram.rdata[0] at 18.868 219.480 um
   FAIL drc      rule/M6.W.2: 265 of 'Max. vertical width of M6 : 640nm' at (53.30, 177.36) ...
                 note: the deck ran on 124 of the die's 620 windows
   FAIL clocks   slew/func/TT: 75.557 ps (at most 60), in_data0_q[22]$_DFFE_PP_/CLK; 20 of 15503 pins over
   OPEN slack    setup/func/SS: -0.025184 ns ... 49 of 31498 endpoints miss
                 hold/func/FF: -0.019478 ns, rx0_tuser[12] to in_user0_q[12]$_DFFE_PP_/D; 95 of 31427 endpoints miss
   OPEN electrical  slew/func/SS: 91 pins over; worst _239293_/SE 0.6042 ns (at most 0.32)
   OPEN rtl      outputs: 2 of 122 outputs differ from the RTL: cx1_tuser[14], cx1_tuser[16]

Routing. Grid SRAMs 0 and 1 were stacked with no gap. The lowest pin of SRAM
0 (``rd_out[0]``, 48 nm above its bottom edge) then lies 48 nm from SRAM 1's
blockage, which the router cannot clear. flow/macros.tcl now leaves one halo
(2 um) between them.

DRC. Every marker is an M6 pad of a via stack from the M5 straps to the M8
straps. pdngen fills the whole 1.6 um width of the M8 strap with 20 rows of
cuts, so the M6 pad is 0.046 x 1.574 um, against a limit of 0.64 um across the
direction of M6. flow/pdn.tcl now limits those stacks to eight rows, and
pdngen on a test floorplan gave pads of 0.614 um. The stacks then have 8 cuts
in place of 20, so the IR drop (VSS 1.85% of 2%) has to be judged again.

Clocks. The worst of the 20 clock pins over 60 ps at typical is the input
register ``in_data0_q[22]``. The input registers that the hold report shows
(``in_data0_q[29]``, ``in_user0_q[12]``) hang on clock gate ``_239394_`` and
its own small tree. The cause was not traced further in this run.

Slack and electrical. These are the misses that the ECO on the routed
database is for (runs/eco.rst).

rtl. The check pairs registers by name. Synthesis reshaped 27 flop arrays in
its memory pass, naming each flop by its place in the new word
(``u_delay_line.head_q[21][7]`` became ``head_q[0][1015]``), and recoded two
state machines to one-hot under their old names. The two failing outputs come
straight from ``u_output_side.u_control.user0_pipe[8][14]`` and ``[8][16]``,
named ``user0_pipe[0][150]`` and ``[0][152]`` in the netlist. This accounts
for all but 27 differing registers (in the output side's rotator, where
synthesis merged a flag with equal product bits) and 341 RTL registers that
synthesis merged or dropped. equiv and gatesim pass on the same netlists.
flow/synth.tcl now maps flop arrays word by word before generic synthesis and
keeps the state coding. A whole-design generic synthesis with the change kept
1,081 of 1,133 of the RTL's array names and left 12 of 917 reshaped names.
The rtl check itself has not run on a netlist with the change.

Not run
=======

The drc deck ran on a sample of 124 of 620 windows, as signoff chooses. No
check was run on a layout with the three flow changes above.
