=====================================
Clock tree by leaf drivers (t1 to p4)
=====================================

The third pass (netlist of ``d8d5dc9``) lost most of its timing in the clock
tree. The tree builder saw 45 gates on ``clk``, one of them the estimator's
datapath gate with 3,600 registers and 60 further gates behind it, and it
built a tree below each gate and then padded the shallow branches with chains
of BUFx12 to match the deep ones. At SS the registers were clocked 581 to
772 ps after the pin (skew 191 ps), a gate's sinks came 98 to 328 ps after its
own clock pin, and hold repair added 13,954 buffers. The builder also treats
every gate as a sink of a separate tree and clusters those sinks loosely:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 41 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 7010 sinks.
    [INFO CTS-0036]  inserted 84 delay buffers
    clkbuf_leaf_19_clk/A   BUFx8   arr 389.9 slew 248.9   (12 gates, t1)

Trials
======

Each trial took the third pass's placed database (``3_place.odb``) through the
clock tree only, without timing repair, and ``flow/clock_report.tcl`` read it
at SS with placement estimates. Run p4 is the whole layout flow of
``74bf3ba`` (with the frozen outline) on the same netlist.

======= ================================================= ============ ======= =========== ======================
run     change                                            insertion    skew    gate lead   tree, delay, dummy
======= ================================================= ============ ======= =========== ======================
p3      stock tree, BUFx12 only                           581-772      191     98-328      1,818, 85, 1,248
t1      nested gates on the root clock with an AND of     498-653      155     97-160      2,087, 22, 515
        both enables, gates cloned to 24 sinks
t2      \+ clk pin at the top's middle, ICGx4, nothing    375-583      208     31-105      550, 0, 81
        built below a gate
t3      \+ a leaf buffer for each group of free registers 385-509      125     27-60       129, 0, 100
        (24 sinks within 25 um), the tree ends at the
        leaf drivers
t4      \+ leaf drivers sized to their group, BUFx12      357-487      130     20-58       198, 0, 142
        cluster buffers of 12 within 20 um
p4      \+ a driver per macro from placement on, clk pin  382-484      102     20-60       198, 0, 148
        over the A0-A1 channel, frozen outline
======= ================================================= ============ ======= =========== ======================

Insertion and skew are for the ``clk`` registers in ps. Gate lead is the time
from a gate's clock pin to its sinks' mean. In t2 the gates still formed a tree
of their own, which the builder did not balance against the registers (it
inserted no delay buffer), so the skew grew. From t3 on, the builder sees
about 1,550 leaf drivers as one set of sinks and builds 129 to 198 buffers
above them.

The macro pins moved from 54 to 98 ps late (p3) to 39 ps early to 14 ps late
(p4). In t4 the macros' drivers, placed after placement, were legalized up to
84 um from the pin, which gave 214 ps of slew at anchor SRAM A0. From p4 on,
the drivers exist from the floorplan, and the placer keeps them beside the pins.

Run p4
======

The layout flow of ``74bf3ba`` from the floorplan, with the third pass's netlist:

=========================== ================ ===================
figure                      p3 (``d8d5dc9``) p4 (``74bf3ba``)
=========================== ================ ===================
die (um)                    190.57 x 305.10  190.94 x 305.64
setup after tree and repair -35.2 ps         +10.3 ps
hold after tree and repair  +10.0 ps         +8.0 ps
hold buffers after the tree 13,954           3,217
global route overflow       0                0
nets at global route        149,480          139,235
setup at global route       -45.8 ps         +10.0 ps (-58.6 before repair)
hold at global route        n/a              +8.0 ps (305 more buffers)
clock pins over 60 ps at TT n/a              1 of 16,451 (114 ps)
=========================== ================ ===================

Both repairs now run with the closing ECO's margins (setup 10 ps, hold 8 ps),
after the tree and again at global routing, and the after-tree setup repair is
no longer cut short at 400 moves. Before repair at global routing the worst
path was a clock gate's enable (``u_estimator.u_clock_gate.u_icg_clone1/ENA``,
-58.6 ps), which the repair resized away. The one slow clock pin is a gate
clone that the builder's last level drove from 70 um off; tree buffers that
reach farther than 30 um now get a buffer per side (``d36be13``). The p4 figures
come from the flow's placement and global-route estimates, not from an
extraction, and p4's netlist is the frozen RTL before the cut-sweep fix, so p4
is not routed. The SRAM paths rest on typical-only views and are estimates.

Not checked here: detailed routing, sign-off timing and the clock-pin slew
after routing.
