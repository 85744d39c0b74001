===========================================
Scan chains in clock leaf order (run scan)
===========================================

The hold report of the full run of ``1297ee7`` (``hold-buffers.rst``) put
2,309 of the tree stage's 3,091 hold buffers on scan paths into SI pins. The
chains are stitched by location at global placement, before the leaf groups
exist, so a shift path often runs from one leaf driver to another and sees 11
to 65 ps of capture-late skew against a hold requirement near zero.

``flow/scan_order.tcl`` now runs in ``pre_cts.tcl`` right after
``clock_groups.tcl``. It traces each chain from ``scan_in[k]`` to
``scan_out[k]`` and stitches the same flops again. The flops of one leaf net
(the net on their CLK pin) follow each other, and the groups are visited in
nearest neighbour order on their centres, improved by 2-opt, from the chain's
input buffer to its output buffer. Inside a group the flops are ordered the
same way, from the previous flop towards the next group. The ports, the
domains and the port buffers stay as they are, no chain ends on a
synchronizer's first stage, and the two reset synchronizer stages stay off
the chains. After stitching, each chain is traced again and must give the
intended order. The order is written to ``scan_order.txt`` beside
``scan_chains.txt``, in the same format.

Trial
=====

Run scan is the tree stage alone (ORFS ``do-4_1_cts do-4_cts``, 4 threads) on
copies of the placed database and SDC of the full run of ``1297ee7``, with
``scan_order.tcl`` as committed just before this record. The stage took 9 min
23 s and 2.9 GB. The tree is the same as in the reference run, because only SI pins
moved. ``make hold-report HOLD_STAGE=4_cts`` and the clock reports read the
result, and a netlist written from ``4_cts.odb`` went through ``make
scan-sim`` and ``make scan-sim-bad``.

The script's own figures, pin to pin and Manhattan, on the placed database:

::

    scan order: chain 0 on clk, 2182 flops on 185 leaf nets, 1177 to 184 hops between leaves, 4656 to 4094 um of scan wire
    scan order: chain 1 on clk, 2182 flops on 414 leaf nets, 1339 to 413 hops between leaves, 4550 to 5554 um of scan wire
    ...
    scan order: 8175 to 1902 hops between leaves, 39331 to 34633 um of scan wire (pin to pin, Manhattan)

Chains 1 and 2 get longer (by about 1 mm each), because their flops sit on
many small gated groups that interleave. The other six get shorter.

Results
=======

The reference is the full run of ``1297ee7`` (its ``4_1_cts.log`` and the
tree-stage column of ``hold-buffers.rst``). Hold buffers are classed by
``make hold-report`` at FF, which has the lower slack through every one of
run scan's 1,288 buffers.

================================= =============== ===============
tree stage (``4_cts``)            reference       run scan
================================= =============== ===============
hops between leaves on the chains 8,175           1,902
scan wire, pin to pin (um)        39,331          34,633
hold violations before repair     2,452           868
worst hold before repair (ps)     -49.08          -29.27
hold buffers                      3,091           1,288
into an SRAM macro input          436             423
from an input port                144             145
scan, into SI                     2,309           481
register to register              202             239
setup after repair (ps)           +10.23          +10.28
hold after repair (ps)            +8.01           +8.00
``clk`` skew at SS (ps)           113.7           113.7
``clk`` skew at TT (ps)           101.9           101.9
================================= =============== ===============

The 481 scan buffers sit in 407 chains with 23.7 to 61.4 ps of skew (median
37.6). In the netlist of ``4_cts.odb``, every one of them is on a hop between
two flops whose clock pins are on different nets, so no hop inside a leaf
group needed a buffer. The clock reports are the same as the reference's
except for the hold count, since the tree did not change. The macro and port
figures rest on the typical-only fakeram views, so they are
estimates. The register class grew by 37 buffers. We did not trace why.
The repair's order and the classing of chains that carry paths of two
classes are both possible causes.

The scan shift simulation of the netlist of ``4_cts.odb`` passes: every chain
traces from its ``scan_in`` to its ``scan_out`` with the lengths and
polarities of ``doc/integration.rst`` (2,182 flops direct on chains 0 to 6,
229 inverted on chain 7), 128 bits shift through each chain without a
mismatch, and the two reset synchronizer stages are the only scan flops off
the chains. ``make scan-sim-bad`` on the same netlist fails on its three bad
inputs as it should.

Global routing (``do-5_1_grt``, 4 threads) ran through its repairs, but it
was stopped while it wrote its metrics, before it wrote ``5_1_grt.odb``,
because the machine's memory reached 36 GB with other runs beside it. Its
log gives these figures, all from the repair's own timer before the
incremental route:

======================================= =============== ===============
global routing (``5_1_grt``)            reference       run scan
======================================= =============== ===============
wirelength before repair (um)           1,018,024       1,018,348
hold violations before repair           530             244
hold buffers inserted                   595             270
setup after repair (ps)                 +10.00          +10.49
hold after repair (ps)                  +8.00           +8.00
======================================= =============== ===============

With the tree stage, that comes to 1,558 hold buffers against 3,686.

The script's trace was seen to stop on a bad input: with the SI pin of the
1,000th flop of chain 0 moved to its own D net (a throwaway session on
``3_place.odb``), it stopped with ``[ERROR FLW-0944] chain 0 breaks after
999 flops``.

Timing-driven placement buffers some QN nets that also feed the next SI.
Since ``a7eb423`` the trace walks through BUF cells on the way, and the
stitch removes the buffers that the new order leaves without loads (20 on
run ``tdk``'s placement, runs/place-timing.rst).

What was not run or not checked
===============================

* Global routing has no database, so ``make hold-report`` and the clock
  reports were not run on it, and its hold buffers are not classed. An
  earlier try at 2 threads was stopped in pin access when swap use reached
  1 MB, with an ECO route of another run at its peak beside it.
* The routed and final databases, the ECO rounds and sign-off were not run
  with the new order, so the 3,500 budget of ``doc/plan.rst`` is not checked
  on a full run.
* The check that a chain traces in the order it was stitched
  (``FLW-0947``) was never seen to fail, and no bad input for it was made.
* The scan wire figures are pin-to-pin Manhattan distances on the placed
  database. Routed SI wirelength was not measured, because the QN nets also
  carry functional loads.
* The group order does not look at the tree's latencies, which are not known
  before the tree is built. Ordering the groups so that a hop goes from a
  later leaf to an earlier one could remove more of the 481, but was not
  tried.
