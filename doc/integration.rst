=====================
Integration notes
=====================

``clic`` is one flat hard macro, one instance per 100 MHz carrier. It sits
between the uplink stream switch and the uplink equalizer, and its register
node is one hop of the SoC's register ring.

Connections
===========

* The received grid comes from the stream switch on ``rx0_*`` and ``rx1_*``,
  and the cancelled grid goes to the equalizer on ``cx0_*`` and ``cx1_*``. The
  equalizer must accept every beat, because the cancelled lanes have no
  TREADY.
* The exchange stream carries one record per symbol (``doc/interface.rst``,
  Exchange record). The SoC computes ``c_init`` for each run from the
  neighbor's scrambling identity, n\ :sub:`SCID` and slot number, and the
  subband's ``start_crb``.
* The uplink subband must start on a multiple of four CRBs of the carrier grid,
  so that the neighbor's precoding bundles line up with the subband's first
  PRB.
* The ring enters on ``ring_in_*`` and leaves on ``ring_out_*`` two
  ``ring_clk`` cycles later. The node counts down the hop count, so its
  address is its position in the chain.
* ``scan_en`` and ``test_mode`` are static in functional mode. Scan has eight
  chains: chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Both resets are asynchronous inputs, synchronized inside, with the
minimum lengths of ``doc/plan.rst`` (16 ``clk`` cycles and 8 ``ring_clk``
cycles, with the clocks running). Resetting only the core keeps the ring's
registers, and the core takes them again by itself.

Timing budgets
==============

The block's constraints assume these budgets at the boundary, counted from the
mean clock arrival at the block's registers:

============================ ============== ===============
interface                    input delay    output delay
============================ ============== ===============
``rx0_*``, ``rx1_*``         450 ps         450 ps
``cx0_*``, ``cx1_*``                        450 ps
``xch_*``                    500 ps         500 ps
``ring_*``                   4 ns           4 ns
other ports                  45% of period  45% of period
============================ ============== ===============

Each port is driven by a BUFx2 and loaded with 5 fF in the block's
constraints.

Hand-off views
==============

``make views`` writes the hand-off views of the final run (``eco``, the
closing ECO on the routed database) to ``build/flow/views/eco/``: the GDS, the routed netlist, the SPEF, the SDC
the flow ended with, an abstract LEF, and a Liberty timing model for the slow
and the fast corner. Each timing model is written in a session of its own,
with only its corner loaded, and without the input driving cell, which the
model would otherwise count into every arc. The SRAM macros have typical
views only, so every timing figure through them is an estimate.
