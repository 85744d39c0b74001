==========================================
Third pass: new synthesis, to global route
==========================================

Run ``base`` of commit ``d8d5dc9`` takes the frozen RTL through the flow with
the three fixes that the sign-off run of the second pass asked for
(runs/signoff-base.rst): flop arrays mapped word by word and state coding
kept in synthesis, a halo between the stacked grid SRAMs, and M5 to M8 via
stacks of eight rows. It ran from a copy of the checkout with its own build
folder, on 8 threads, beside the ECO of the second pass. It was stopped on
purpose once global routing had written its database, because detailed
routing needs the whole machine's memory for more than three hours and would
not have ended within the session.

.. code-block:: text

   1_2_yosys.v   standard-cell instances  131431
                 without buffers and ties 124156 (7273 buffers, 2 ties)
                 SLVT share               15.4% (20234 of 131431, limit 25%)
                 CELL LIST PASS
   outline: cells 18441.2 um2, macros 11221.5 um2, core 186.25 x 300.78 um (53.0% full),
            die 190.57 x 305.10 um, aspect 1.6010
   macro fakeram_256x128 MY at 2.160 218.928
   macro fakeram_256x128 MY at 2.160 132.912
   slow corner setup, from registers: WNS -237.2 ps, TNS -7456.6 ps, 277 failing endpoints

   after the tree and the bounded repair
   [INFO RSZ-0032] Inserted 13954 hold buffers.
   worst slack max -35.16
   worst slack min 10.01

   [INFO GRT-0096] Final congestion report:
   Total          7576138       1389698           18.34%             0 /  0 /  0
   wns max -45.75
   tns max -4214.70

The new synthesis has 1,118 fewer cells than the second pass's (131,431
against 132,549). The outline shrinks to 190.57 x 305.10 um at the same 53%,
and the second grid SRAM now stands 2 um below the first. pdngen on this
floorplan gave M6 pads of 0.614 um (``VIA56_8_1``), under the deck's 0.64 um.

Timing is worse than in the second pass at every stage. The worst placed
path is again an output register far from its pin (``user1_pipe[8][2]`` to
``cx1_tuser[2]``, -237 ps against -163 ps). After the tree the bounded repair
leaves -35.2 ps in place of -11.8 ps, and hold repair needs 13,954 buffers in
place of 11,174. Global routing has no overflow and reads -45.8 ps. The rtl check, the DRC and
the IR drop with the smaller via stacks wait for a routed database.

Why it was worse
================

A comparison of the two runs' logs, reports and databases, without rerunning
either, found no mechanism by which the three flow changes (word-by-word flop
arrays and kept state coding in synthesis, the grid SRAM gap, the eight-row
via stacks) slow the layout. The netlist, 0.8% smaller and mapped differently
by ABC, landed on a different placement and clock tree, and each stage moved
for its own reason:

==================================== ================= =================
figure                               second pass       third pass
==================================== ================= =================
delay buffers on the register trunk  9                 10
median register arrival at SS        640 ps            671 ps
SRAM clock pins over 30 um from leaf 2                 4
hold TNS at FF before repair         -73.4 ns          -117.7 ns
flops with 20 or more logic levels   5                 547
WNS after repair_design, ideal clock -112.1 ps         -159.8 ps
xch parser from its pins             (reference)       20 to 35 um farther
==================================== ================= =================

The extra delay-buffer step of the tree accounts for the extra hold buffers
and part of the setup loss. The xch parser and two of its gates sat farther
from the xch pins, and its input paths made 67 of the 91 setup misses left
after the bounded repair (-1.15 of -1.20 ns TNS). ABC gave deeper cones in the
estimator gate, the interpolators and the rotators, none of which holds a
former memory; the repair after the tree cleared most of them with 722
resizes against 322. The placed figure (-237 against -163 ps) is in both runs
one unbuffered wire from the last stage of ``user1_pipe`` to ``cx1_tuser``,
which repair_design removes. The leaf-driver tree of ``74bf3ba`` removes the
delay-buffer chains altogether (runs/clock-tree.rst). Hold at FF was measured
by taking the hold buffers out of ``4_cts.odb`` in memory, so it is an
approximation, and the global-route figures are the flow's own reports.
