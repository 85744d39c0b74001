==================
CLIC RTL units
==================

This page lists the RTL modules and the signals between them, with the cycle
in which each signal is valid. Cycle names follow ``doc/plan.rst`` (Latency):
A is the cycle in which a beat is accepted, the beat bus is valid in A + 2, the
tap in A + 55 and canceller stage C0 in A + 63. Every module runs on ``clk``
and the synchronous active-high ``core_reset`` unless stated otherwise.
``NUM_LAYERS`` comes from ``clic_pkg``.

Modules
=======

==================================== ===========================================
module                               contents
==================================== ===========================================
``clic``                             top: input register, units, scan ports
``clic_pkg``                         sizes and constants
``clic_sync``                        two-flop synchronizer (stages
                                     ``stage1_q``, ``stage2_q``)
``clic_clock_gate``                  ICG wrapper (ICGx1_ASAP7_75t_R)
``clic_sequencer``                   input-side control, beat bus
``clic_delay_line``                  y delay, sideband flops, tap, slot release
``clic_regfile``                     fakeregfile_64x64 wrapper
``clic_core_config``                 pending, input and output configuration,
                                     sticky status
``clic_ring_node``                   ring frames, registers, commit and clear
``clic_handshake_send``,             four-phase transfer of held data between
``clic_handshake_receive``           the clocks
``clic_xch_parser``                  record framing, header and runs, bit feed
``clic_grid_regen``                  QAM mapping, DMRS, grid words
``clic_gold``                        Gold sequence, 24 steps per cycle
``clic_alloc_table``                 run lists of both slots, lookups
``clic_grid_store``                  slots, arbiter, two readers
``clic_sram_grid``                   fakeram_256x128 wrapper
``clic_rotator``                     phase to (w_c, w_s), fixed latency 3
``clic_estimator``                   derotation, correlators, gate, anchor bus
``clic_anchor_store``                anchor SRAMs and their port
``clic_sram_anchor``                 fakeram7_2048x39 wrapper
``clic_output_side``                 output side: control, scaled symbols,
                                     anchor store, interpolators, lanes,
                                     cancelled ports
``clic_output_control``              output-side counters, fetches, flags
``clic_scaled_symbols``              x per layer, coverage of the RE's run
``clic_interpolator``                one lane and layer
``clic_canceller_lane``              one lane: multiply, sum, rotate, subtract
==================================== ===========================================

Beat bus (A + 2)
================

Driven by ``clic_sequencer`` from the input register.

====================== ====== =================================================
signal                 width  meaning
====================== ====== =================================================
``beat_valid``         2      TVALID of each lane
``beat_last``          2      TLAST of each lane
``beat_data0/1``       32     {Q, I} of each lane
``beat_user0/1``       13     TUSER of each lane
``beat_k``             11     lane 0's subcarrier
``beat_lane_error``    1      lane error state (either lane)
``beat_use_slot``      1      the symbol is on time and uses a grid slot
``beat_slot``          1      that slot
``beat_late``          1      the symbol is late
``beat_no_estimate``   2      per lane: no valid estimates for this beat
``beat_dmrs``          1      on time, and the slot's DMRS symbol
``beat_sweep_start``   1      both lanes at subcarrier 0 in this beat
``beat_cfg_switch``    1      slot boundary (a new slot count, or the first
                              beat after a reset or a pause) where a set was
                              applied
====================== ====== =================================================

``clic_core_config`` gives ``in_theta``, ``in_threshold`` and ``in_enable``, the
set in force for the beat on the beat bus, and ``tap_theta`` and
``tap_enable``, the set in force for the beat at the tap. Each applied set
waits in a two-entry queue, and the tap takes it when the beat with
``beat_cfg_switch`` reaches the tap.

Delay line outputs
==================

``clic_delay_line`` delays every beat bus field except ``beat_data`` in flops.
It gives the fields as ``tap_*`` in A + 55 and as ``out_*`` in A + 63, with
``out_data0/1`` read from the register file. It pulses ``slot_release[s]``
when a valid beat at ``out_*`` no longer uses slot *s* that the previous
valid beat used.

Grid reader ports
=================

``clic_grid_store`` has two identical reader ports, ``est_`` for the estimator
and ``can_`` for the output side.

=============== ====== ========== ================================================
signal          width  cycle      meaning
=============== ====== ========== ================================================
``rq_valid``    1      t          ask for subcarrier ``rq_k`` of slot ``rq_slot``
``rq_slot``     1      t
``rq_k``        11     t
``rs_entries``  32     t + 4      entries of layers 0 to 3, 8 bits each (zero above
                                  ``NUM_LAYERS``)
``rs_hit``      1      t + 4      the PRB of ``rq_k`` lies in a run
``rs_first``    7      t + 4      that run's first PRB
``rs_last``     7      t + 4      that run's last PRB
``rs_ports``    4      t + 4      that run's ports
``rs_mod``      8      t + 4      that run's modulation per port
``rs_nd2``      1      t + 4      that run's ``nd2``
``rs_dmrs``     1      t + 4      the slot holds a DMRS symbol
=============== ====== ========== ================================================

The response for a cycle without ``rq_valid`` is undefined.

Slot control
============

Between ``clic_sequencer`` and ``clic_grid_store``.

===================== ====== =====================================================
signal                width  meaning
===================== ====== =====================================================
``sym_start``         1      the input register holds the first beat of a new
                             symbol (A + 1)
``sym_tag``           8      its tag
``slot_ready``        2      slot holds a complete, good record (grid store out)
``slot_tag0/1``       8      each slot's tag (grid store out)
``sym_claim``         1      with ``sym_start``: the symbol is on time
``sym_claim_slot``    1      the slot it uses
``cur_tag``           8      the input's current symbol
``cur_tag_valid``     1      a symbol has started since the last reset or pause
``slot_release``      2      from ``clic_delay_line``
===================== ====== =====================================================

``sym_claim`` is decided in the same cycle as ``sym_start`` from
``slot_ready`` and the tags, so a record completes in time only if its last
word was written before the cycle of ``sym_start``. On ``sym_start`` the grid
store empties every ready slot whose tag is not after ``sym_tag``, except the
claimed one, and a filling one when its record completes. From the first
``sym_start`` after a core reset on, in running traffic and through a pause
alike, the grid store also judges the slots and the waiting header in the same
way against the input's position, which it keeps from ``sym_start`` and
``sym_tag`` and steps from that symbol's first beat by ``SYMBOL_CYCLES`` and
``LONG_SYMBOLS`` of ``clic_pkg`` (``doc/plan.rst``, Grid slots).

Anchor bus
==========

From ``clic_estimator`` to ``clic_output_control`` and ``clic_anchor_store``,
one set per lane *n*.

====================== ================ ====================================================
signal                 width            meaning
====================== ================ ====================================================
``anchor_valid[n]``    1                anchor words of one anchor are ready
``anchor_antenna[n]``  5                the lane's antenna
``anchor_index[n]``    6                anchor *j*
``anchor_words[n]``    39 × NUM_LAYERS  word of each layer, layer 0 in the low bits
====================== ================ ====================================================

``anchor_valid`` for anchor *j* is high for one cycle, in cycle A(24\ *j* +
23) + 14 exactly. The estimator's pipeline runs every cycle, so a gap after the
anchor's last RE does not delay it. It comes for all 64 anchors of every sweep of an
on-time DMRS symbol, in order, including absent ones.

Status events
=============

One-cycle pulses into ``clic_core_config``: ``event_lane_error`` and
``event_late_symbol`` (sequencer), ``event_record_error`` and
``event_stale_record`` (grid store), ``event_anchor_late`` and
``event_no_estimate`` (output control).
