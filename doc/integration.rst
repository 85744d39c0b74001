=====================
Integration notes
=====================

``clic`` is one flat hard macro. The SoC has four instances, one for each
100 MHz subband-full-duplex carrier. Each sits between the uplink stream
switch and the uplink equalizer of its carrier, and its register node is one
hop of the SoC's register ring.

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
  PRB. The block cannot check this rule, and a subband that breaks it is
  cancelled with bundles that straddle two precoders.
* Both received lanes must carry their beats in the same cycles, and TUSER
  must stay constant within a sweep (``doc/interface.rst``, Received lanes).
* The ring enters on ``ring_in_*`` and leaves on ``ring_out_*`` two
  ``ring_clk`` cycles later. The node counts down the hop count, so its
  address is its position in the chain.
* ``scan_en`` and ``test_mode`` are static in functional mode. Scan has eight
  chains: chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 100 MHz. Both resets are asynchronous,
active-low inputs, synchronized inside by two flops each.

============== ============ ==================================================
reset          clock        minimum length
============== ============ ==================================================
``rst_n``      ``clk``      16 ``clk`` cycles with ``clk`` running
``ring_rst_n`` ``ring_clk`` 8 ``ring_clk`` cycles with ``ring_clk`` running
============== ============ ==================================================

Resetting only the core keeps the ring's registers, and the core takes them
again by itself. TREADY is low during a core reset and for at most four
cycles after it.

After power-up both resets are needed. When ``rst_n`` rises before
``ring_rst_n`` falls, ``ring_rst_n`` must fall within 24 ``clk`` cycles, because
the core then takes configuration from the ring again (doc/plan.rst, Ring
reset). ``ring_rst_n`` is also synchronized on ``clk`` for this.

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

Scan
====

The block has eight scan chains of SDFH flops, stitched by location after
placement. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``ring_clk``
flops, because no lockup latch is on the approved cell list. Once the clock
tree's leaf groups exist, each chain is stitched again in the same set of
flops, so that the flops of one leaf driver follow each other
(``flow/scan_order.tcl``). The order inside a chain therefore follows the
layout, and ``scan_order.txt`` in the flow's reports names each chain's last
flop.

===== ============ ======= ================
chain clock        flops   polarity
===== ============ ======= ================
0-6   ``clk``      2,197   inverted
7     ``ring_clk`` 229     inverted
===== ============ ======= ================

These are the chains of run swap, as ``make scan-sim`` traced them on its
final netlist, 15,608 flops in all. A chain of odd length inverts as a whole
(SDFH has only QN).

Each chain enters on ``scan_in[k]`` and leaves on ``scan_out[k]``. The first
stages of the three reset synchronizers (``u_core_reset_sync.stage1_q``,
``u_ring_reset_sync.stage1_q`` and ``u_ring_reset_core_sync.stage1_q``, the
core's own synchronizer of ``ring_rst_n``) are on no chain. Shift runs at 10 ns
on both clocks with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` also drives
the test enable of every clock gate, so every flop shifts. ``test_mode`` holds
every synchronized reset inactive, so capture controls every flop, and it must
stay at 1 through capture. In functional mode both are 0 and static. The
block's constraints time shift at 10 ns with every port budget at 45% of the
period.

Pin order
=========

All 265 stream pins are on the south edge, on M5 and 0.672 um apart, in the
uplink stream switch's port order from west to east: exchange, lane 0 in,
lane 0 out, lane 1 in, lane 1 out. Within each interface the pins run TVALID,
TREADY, the TDATA bits LSB first, the TUSER bits LSB first, then TLAST. The
other 56 pins (clocks, resets, ring and test ports) are on the north edge, also
on M5. This is the south edge of run swap, the signed-off layout
(``runs/swap-run.rst``), measured from the die's west edge:

========= ==== ================= ================ ========== ========
interface pins first pin         last pin         from (um)  to (um)
========= ==== ================= ================ ========== ========
``xch``   67   ``xch_tvalid``    ``xch_tlast``    6.780      51.132
``rx0``   48   ``rx0_tvalid``    ``rx0_tlast``    51.804     83.388
``cx0``   51   ``cx0_tvalid``    ``cx0_tlast``    84.060     117.660
``rx1``   48   ``rx1_tvalid``    ``rx1_tlast``    118.332    149.916
``cx1``   51   ``cx1_tvalid``    ``cx1_tlast``    150.588    184.188
========= ==== ================= ================ ========== ========

On the north edge, ``clk`` is at 115.98 um, over the channel between the
anchor SRAMs, and the other 55 pins lie between 21.8 and 159.9 um in the order
that the pin placer chose, which follows the placement. ``doc/pins.rst`` lists
every pin with its direction, edge, position along the edge, layer and
coordinates. It is generated from the final database by
``scripts/pin_order.tcl`` (``make pin-order``) and must be generated again
whenever the pins move.

Power
=====

VDD and VSS are pins on the supply straps: every M9 strap (vertical, 2.0 um
wide, 9.6 um pitch for each net) and, in the LEF, every M8 strap (horizontal,
same width and pitch). The top's grid joins the block on these straps.

The block expects the bump pattern of ``doc/plan.rst``: each rail on a 50 um
pitch, the two rails offset by half a pitch, each bump a 16 um pad over the M9
straps. Measured from the die's south-west corner, the VDD bumps are centred
at (12.5 + 50 i, 12.5 + 50 j) um and the VSS bumps at (37.5 + 50 i,
37.5 + 50 j) um, 24 of each. Sign-off feeds the grid at the points of the M9
straps under each pad (``signoff/clic.toml``, ``[power]``), with these macro
powers added to the Liberty power of the netlist:

==================== ========= ==========
macro                instances power each
==================== ========= ==========
fakeram7_2048x39     2         5.0 mW
fakeram_256x128      3         3.0 mW
fakeregfile_64x64    1         1.5 mW
==================== ========= ==========

On the layout of run swap, sign-off's static analysis at TT gives these drops,
with the grid fed only at the bump points. They are estimates, because the
SRAM views carry no power of their own and the macro powers above stand in.

====== ================== ======== =================================================
rail   worst drop         limit    worst node
====== ================== ======== =================================================
VDD    13.8 mV (1.97%)    14 mV    a clock leaf buffer at (133.43, 183.33) um, at the end
                                   of a row beside the anchor SRAM of layer 1, north half
VSS    8.4 mV (1.19%)     14 mV    the delay line's register file at (117.99, 59.18) um,
                                   south half
====== ================== ======== =================================================

The drop of the top's grid adds to these. With the requirements' 2% for the
whole path, the SoC's grid may drop at most 0.03% on VDD and 0.81% on VSS up
to the bumps. Run life, of the RTL of ``5517957``, read 1.47% on VDD at
(133.27, 188.73) um, 5.4 um from this worst node; the cause of the difference
was not looked into.

Hand-off views
==============

``make views`` runs the flow through both rounds of the closing ECO and the
closing swaps, and writes the views of its final database (run ``eco3``) to
``build/flow/views/eco3/``:

================ ===================================== =================================================
view             files                                 made by
================ ===================================== =================================================
layout           ``clic.gds``                          copy of the ECO run's ``6_final.gds``
abstract         ``clic.lef``                          ``write_abstract_lef -bloat_occupied_layers``,
                                                       with the M8 straps added to the supply pins
                                                       (``scripts/abstract_lef.tcl``)
netlist          ``clic.v``                            the routed netlist ``6_final.v``, without supply
                                                       ports
timing models    ``clic_SS.lib``, ``clic_FF.lib``,     ``write_timing_model``, functional mode, one
                 ``clic_TT.lib``                       session for each corner (``flow/views.tcl``)
parasitics       ``clic_SS.spef``, ``clic_FF.spef``,   sign-off's own extraction of the final database
                 ``clic_TT.spef``
constraints      ``clic_func.sdc``, ``clic_shift.sdc`` ``write_sdc`` after reading
                                                       ``constraints/clic.sdc`` as sign-off does
                                                       (``scripts/mode_sdc.tcl``)
pin order        ``clic_pins.rst``                     ``scripts/pin_order.tcl``, committed as
                                                       ``doc/pins.rst``
================ ===================================== =================================================

TT is the corner of the power and IR figures. The views follow the final
database, so every view is made again when its ODB, GDS or netlist changes.

============================ ===================================================================
command                      what it does
============================ ===================================================================
``make views``               the flow through the closing ECO, then ``views-only``
``make views-only``          the views of an existing final database and their check, without
                             any flow stage. ``ECO_VARIANT`` names the run, and ``VIEWS_BUILD``
                             the folder for the views and their work files.
``make check-views``         the check alone (``scripts/check_views.py``)
``make check-views-bad``     the check on seven broken copies of the views, each of which must
                             fail and name its fault (``scripts/break_views.py``)
``make pin-order``           ``doc/pins.rst`` from the final database
============================ ===================================================================

Parasitics
----------

Each corner's SPEF is sign-off's own extraction of the final database. ``make
signoff`` builds the views after its sign-off run and passes that run's
extraction (``build/signoff/clic/parasitics/``) to them, so the views carry
exactly the parasitics that were signed off. ``make views`` on its own runs the
same extraction as ``signoff run --only parasitics`` into the views' work
folder (``build/flow/views/eco3_work/extraction/``), which also checks at each
corner that every loaded net is annotated. ASAP7 has one set of extraction
rules, so the three files hold the same parasitics under the names that a
top-level flow expects.

Timing models and constraints
-----------------------------

Each model is written in a session that loads only its corner's Liberty and
SPEF, because with several corners loaded the fast model takes the slow
corner's clock-to-output. The session reads the functional constraints as
sign-off does, less their one ``set_driving_cell`` line: ``write_timing_model``
would count the clock port's driver into every arc, and at the top that delay
belongs to the top's own clock network. ``write_timing_model`` gives VDD and
VSS as plain inputs, so ``flow/views.tcl`` makes them ``pg_pin`` groups with a
``voltage_map`` at the corner's voltage. The models carry the clock insertion
delay as minimum and maximum clock tree path arcs. In the views of run swap
they give 249 and 333 ps for the rising edge of ``clk`` at SS and 161 and
221 ps at FF, and 142 and 178 ps for ``ring_clk`` at SS and 96 and 128 ps at FF.

The SDC of each mode is written after ``constraints/clic.sdc`` has been read
with ``CLIC_MODE`` set to ``func`` or ``shift`` and ``CLIC_SCAN_EN=held``, on
the routed netlist with the SS parasitics. It is in ps and fF, like the ASAP7
libraries, and keeps the BUFx2 drivers and 5 fF loads. The budgets count from
the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), as sign-off does. In run swap at SS that is
``u_output_side.g_lane[1].g_layer[1].u_interpolator.difference_i[12]$_DFFE_PP_/CLK``
for ``clk`` and ``u_ring_node.u_config_send.hold[7]$_DFFE_PP_/CLK`` for
``ring_clk`` in the functional mode, and ``u_delay_line.read_data_q[58]$_DFF_P_/CLK``
and ``u_ring_node.in_data_q[2]$_DFF_P_/CLK`` in the shift mode. Read at FF,
the functional constraints chose
``u_output_side.u_lane0.g_layer[0].u_product.p_q[14]$_DFF_P_/CLK`` for ``clk``
and ``u_ring_node.u_config_send.hold[30]$_DFFE_PP_/CLK`` for ``ring_clk``. The SDCs name internal pins,
so they serve the flat netlist, not the models.

The check
---------

``scripts/check_views.py`` fails when a view is missing or empty, or is not
what its name says: a GDS without its HEADER and ENDLIB records, a model whose
nominal voltage is not its corner's or that OpenSTA cannot read, a SPEF of
another design or cut short, an SDC whose clock periods are not its mode's.
It fails when the LEF, the three models, the three SPEFs and the netlist
disagree on the set of pins or on their directions, bus bits expanded, when
an SDC leaves a port other than the two clocks without an input or output
delay, and when VDD or VSS lacks LEF shapes on M8 or M9. Each difference is
printed with the pin and the file. On run swap it printed::

  check-views: 12 views in .../views/eco3, none missing or empty
  check-views: 321 pins (191 inputs, 130 outputs) agree in clic.v, clic.lef, clic_SS.lib,
    clic_SS.spef, clic_FF.lib, clic_FF.spef, clic_TT.lib, clic_TT.spef
  check-views: clic_func.sdc, clic_shift.sdc delay every port but the clocks
  check-views: VDD on M8, M9; VSS on M8, M9; clic_SS.lib 507 arcs; clic_FF.lib 507 arcs;
    clic_TT.lib 507 arcs
  check-views PASS

``make check-views-bad`` drops ``rx0_tdata[5]`` from the LEF, turns
``xch_tready`` into an input in the FF model, takes the M8 shapes off VDD,
shortens ``rx1_tdata`` in the netlist, drops the output delay of
``cx1_tlast`` from the functional SDC, empties the TT SPEF and removes the
shift SDC. The check failed on each, for example::

  check-views FAIL: clic_FF.lib: pin xch_tready is input, output in clic.v
  check-views FAIL: 1 problem in .../bad/liberty_direction

The views of run swap have these sizes:

======================================== ============
file                                     bytes
======================================== ============
``clic.gds``                             168,410,984
``clic.lef``                             53,836
``clic.v``                               16,945,434
``clic_SS.lib``                          253,328
``clic_FF.lib``                          252,789
``clic_TT.lib``                          253,053
``clic_SS.spef``, ``_FF``, ``_TT``       200,138,141 each
``clic_func.sdc``                        163,622
``clic_shift.sdc``                       140,581
``clic_pins.rst``                        25,243
======================================== ============

Timing models against the block
===============================

The tables compare the models with the block's own timing at the same corner,
at a few named ports. All figures are in ps and come from the views of run swap
(``runs/swap-run.rst``), which is signed off. ``scripts/port_timing.py``
writes the tables (``make views``, in ``build/flow/views/eco3_work/port_timing.rst``).

For an input, the model's setup and hold are the constraints of its arc to
``clk`` or ``ring_clk`` (the larger of rise and fall). The block's figure is
the same quantity from its worst path through the port under the signed-off
constraints: the data delay from the port to the register, less the capture
clock's latency, plus the register's setup time, and the reverse for hold.
The slacks are the block's own against the budgets above.

=================== ====== ============ ============ =========== =========== =========== ==========
port                corner setup, model setup, block hold, model hold, block setup slack hold slack
=================== ====== ============ ============ =========== =========== =========== ==========
``rx0_tdata[0]``    SS     -129.3       -111.2       173.8       200.5       305.7       66.7
``xch_tdata[0]``    SS     -122.4       -102.3       187.6       218.8       246.5       48.4
``ring_in_data[0]`` SS     -22.0        -48.5        72.7        134.3       5793.0      51.4
``rx0_tdata[0]``    FF     -105.0       -93.7        133.8       148.4       405.0       22.2
``xch_tdata[0]``    FF     -98.3        -84.6        141.2       158.8       345.9       11.7
``ring_in_data[0]`` FF     -31.5        -35.9        55.7        78.8        5874.0      26.6
=================== ====== ============ ============ =========== =========== =========== ==========

For an output, the model's clock-to-output is its arc at the constraints'
5 fF, beside the arrival at the port of the block's late and early paths. The
lane 0 stream ``cx0`` has outputs only, so two of its outputs are shown.

==================== ====== ====================== =========== ============ =========== ==========
port                 corner clock to output, model block, late block, early setup slack hold slack
==================== ====== ====================== =========== ============ =========== ==========
``rx0_tready``       SS     521.5                  548.3       468.4        297.3       185.2
``cx0_tdata[0]``     SS     499.6                  525.5       451.2        320.1       168.0
``cx0_tlast``        SS     551.2                  582.8       495.0        262.7       211.8
``xch_tready``       SS     502.2 *                542.8       457.3        252.8       174.1
``ring_out_data[0]`` SS     485.5                  556.0       477.5        5640.0      275.8
``rx0_tready``       FF     310.6                  326.3       277.9        402.4       91.4
``cx0_tdata[0]``     FF     292.4                  307.1       265.1        421.6       78.6
``cx0_tlast``        FF     321.0                  337.7       293.0        391.0       106.4
``xch_tready``       FF     309.3 *                331.5       281.3        347.2       94.7
``ring_out_data[0]`` FF     282.0                  309.1       266.5        5793.0      145.0
==================== ====== ====================== =========== ============ =========== ==========

\* The model's table for ``xch_tready`` starts above 5 fF at both corners, so
the figure follows the line through its two lowest loads, as a timer
extrapolates it.

At ``rx0_tdata[0]`` and ``xch_tdata[0]`` the model is easier than the block
in setup, by 11 to 20 ps, and at ``ring_in_data[0]`` harder, by 4 to 27 ps.
In hold the model is easier at every input, by 15 to 62 ps, and its
clock-to-output is 15 to 71 ps earlier than the block's late arrival at the
outputs. Two things that the top must supply itself cause most of it. The
model leaves out the constraints' 5% derates, and the block counts the delay
of the BUFx2 that its constraints put on every input, ``clk`` and
``ring_clk`` included.

Caveats of the views
====================

* The views are those of run swap's final database (run ``eco3``), a layout
  of the RTL of ``ec7dadb``, which sign-off passed (``runs/swap-run.rst``);
  ``make signoff`` wrote them and the port timing table, and ``check-views``
  passed on them. They are not views of the current RTL, that of
  ``adabc71``, whose change is inside the exchange parser and leaves the
  ports as they are; its layout, run slot (``runs/slot-run.rst``), has not
  finished, so no views of it exist.
* The models have no derates. A top that times the block by its model must
  add its own 5% on the model's arcs, or it reads the block up to 71 ps easier
  than the block's own timing (table above).
* A model has one clock-to-output table per arc, from the late path. The
  block's early arrival is 8 to 56 ps before it at SS and 16 to 33 ps at FF, so
  the top's hold check against a block output is optimistic by that much. Hold
  at the block's outputs must be taken from the early figures or timed flat
  with the netlist, SPEF and SDC.
* The models are of the functional mode only. ``scan_en`` and ``test_mode``
  are held at 0 there and have no arcs. Shift mode at the top needs the flat
  netlist with ``clic_shift.sdc``.
* The models carry no power. The block's power at TT comes from sign-off's
  power check, 82.4 mW on the workload for run swap, an estimate
  because the SRAM views carry no power of their own.
* The abstract obstructs M1 to M9 from x = 2.16 to 188.73 um over the die's
  full height, the pin shapes included, so nothing of the top may route over
  the block and the signal pins are reached at the die edge. It has no antenna figures, so the top's
  antenna check does not see the gate area behind the block's inputs.
* The M8 supply pins exist only in the LEF. The database, and a DEF written
  from it, give VDD and VSS on the M9 straps alone.
* Timing through the SRAM macros rests on their typical-only views at every
  corner and is an estimate. No path in the tables above passes through a
  macro, because every macro path is registered at both ends.

Known limitations
=================

* The subband's CRB alignment and the lanes' rules above are the integrator's
  to keep; the block does not check the alignment.
* Run swap, the last finished layout, is signed off (SIGNOFF PASS,
  ``runs/swap-run.rst``) and is a layout of the RTL of ``ec7dadb``, not of
  the current RTL of ``adabc71``, which has no finished or signed-off layout
  (run slot, ``runs/slot-run.rst``). ``signoff/pending`` holds nothing for
  ``clic``. In run swap setup at SS has 12.7 ps and hold at FF 5.7 ps, and the
  VDD drop is 0.2 mV under its limit.
  The block has 132,779 synthesized cells at two layers in run swap, against
  the requirements' estimate of about 50,000; doc/plan.rst, Size, records
  that count as the corrected planned size.
* A record must be offered less than 3,750,000 cycles (7.5 slots at 1.0 GHz)
  before its symbol; an older one may be stale and its symbol late
  (doc/interface.rst, Timing of a record).
* The traffic must keep to the free-running slot count, after a gap or a pause
  alike, each symbol within three symbols early and two symbols late of the
  time its tag gives from the symbol before it (doc/interface.rst, Received
  lanes). A symbol that comes later, or traffic that comes back with another
  slot count, finds its records emptied and is late; at 100 ppm between
  ``clk`` and the traffic's timing that margin lasts through pauses of about
  0.7 s.
* Timing and power through the SRAM macros rest on their typical-only views at
  every corner and are estimates.
