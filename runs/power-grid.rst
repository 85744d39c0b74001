==============================
Power grid after run p5
==============================

Sign-off of routed p5 (``signoff run --only routing,drc,ir,clocks,slack,electrical``,
flow ``82197b3``) left two classes on the power grid: 12 M7.W.3 markers in the
124 windows it samples, and a VSS drop of 2.17% against the 2% limit. Both
come from the macro grids, and ``a3697f4`` changes the grid for both.

M7.W.3 at the macro stacks
==========================

The markers come in pairs 0.614 um apart and 0.192 um long, at (12.96, 139.27)
and (12.96, 138.65) um, at (17.76, 139.27) and (17.76, 138.65) um, and so on.
Those are the M7 pads of the M5 to M8 stacks of the macro grids, which sit on
the 0.216 um M5 straps over the SRAMs' M4 supply pins. Read back from p5's
database, the stack at (12.96, 138.96) um is

::

    VSS via6_7_216_1600_8_3_80_80 at 12.96 138.96  M7: -0.096,-0.307,0.096,0.307

Three cut columns 0.08 um apart give a pad 0.192 um wide, six times M7's
minimum width of 32 nm, and the deck forbids an even multiple (``M7 horizontal
width may not be an even integer multiple of its minimum width``). Every
macro stack has this pad, so the 12 markers stand for all of them. The core
stacks have one column and a 32 nm pad, which is allowed.

The macro stacks now take two columns 0.12 um apart (``-cut_pitch {0.12
0.08}``). Read back from a floorplan with the new grid, their pads are

::

    via6_7_216_2000_8_2_120_80   M6: 0.174 x 0.592   M7: 0.152 x 0.614 um

so the M7 pad is 4.75 minimum widths. The M4 to M5 vias of the macro grids
keep p5's type (``via4_5_216_96_2_1_250_58``). No layout with this grid has
been checked by sign-off's drc yet.

VSS drop at the delay line register file
========================================

Sign-off's worst VSS node was the register file itself, at its middle
(117.99, 59.18) um, 15.2 mV against 8.4 mV at the next node. The file draws
1.5 mW (the limits' ``macro_mw``) on an 8.36 um by 28 um footprint, about
four times the block's mean power density. Its current enters along
twenty M4 supply pins 0.096 um wide, and only two VSS straps of the 4.8 um
macro grid crossed it, at 115.0 and 119.8 um. In sign-off's current file each
pin carries up to 0.6 mA over the 1.8 um from the middle to the nearer strap,
about 9 ohm of M4 at the kit's 0.487 ohm a square.

To compare grids before a new layout, we rebuilt the grid on p5's routed
database (``pdngen -ripup``, then the trial grid) and solved it with
OpenROAD's ``analyze_power_grid``, fed at the bump points of
``signoff/clic.toml``, with typical libraries, an activity of 0.2 and the
limits' macro powers. This is an estimate of our own, not sign-off's check.
On p5's own grid it read VDD 1.83% and VSS 2.26%, against sign-off's 1.82%
and 2.17%.

.. list-table::
   :header-rows: 1

   * - grid on p5's placement
     - VDD
     - VSS
     - register file node, VSS
   * - p5 as routed (sign-off's ``ir``)
     - 1.82%
     - 2.17%
     - 15.2 mV
   * - p5 as routed (own estimate)
     - 1.83%
     - 2.26%
     - 15.8 mV
   * - two-column macro stacks, straps 2.4 um apart over the register file
     - 1.84%
     - 1.78%
     - 12.5 mV
   * - as above, straps 1.2 um apart, M8 and M9 2.0 um wide (``a3697f4``)
     - 1.73%
     - 1.29%
     - 9.0 mV

The grid of ``a3697f4`` has its own macro grid for the register file, with
straps 1.2 um apart and a VSS strap over its middle, and the M8 and M9
straps at the layers' 2.0 um maximum width (a 3.2 um strap stops pdngen with
PDN-0107). The bump points do not move, because the straps keep their
centres. VDD's worst node stays at the north edge, 40 um above the last row
of VDD bumps (133.27, 301.59 um, a macro clock driver). These are estimates,
since the SRAM views carry no power of their own, and sign-off's ``ir`` on the
next routed layout is the figure that counts.
