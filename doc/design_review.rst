=====================
Design review table
=====================

The plan was reviewed before design work by working concrete cases through it:
ordinary traffic, limits and errors, mode changes, and the budgets. A second
reading of the plan against the requirements added cases 13 to 18. Each row
gives the failing case, its severity, the fix now in ``doc/plan.rst`` or
``doc/interface.rst``, and the bench run (``+test=NAME``) or flow run that
covers it. Bench runs are described in ``tests/cases/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The bundle gate was budgeted from subcarrier 12. Anchor 1 of a bundle
       is complete only at subcarrier 47, but its flag decides subcarrier 0.
     - serious
     - Flags are applied as a zero at canceller stage C3, before the layer
       sum. The estimator delivers each anchor 14 cycles after its last RE,
       which leaves the 19-cycle flag chain met with no gap.
     - ``gate`` (anchor 1 fails, anchor 0 passes, subcarriers 0 to 11
       checked against the model)
   * - 2
     - A one-beat slip between lanes went undetected, and 1,434 beats were
       cancelled with the wrong symbol and channel.
     - serious
     - Per-lane subcarrier counters. Any disagreement is a lane error, and
       both lanes pass uncancelled and flagged until they start a sweep
       together. In the DMRS symbol the pair's anchors are written absent.
     - ``lanes`` (slip in a data symbol and in the DMRS symbol)
   * - 3
     - Per-symbol state was freed at the input side of a symbol boundary, so
       the tail of one symbol was cancelled with a later symbol's
       allocation.
     - serious
     - The sideband travels with every beat, and a grid slot is emptied only
       when a beat that no longer uses it leaves the canceller.
     - ``workload`` (back-to-back symbols with different allocations,
       records offered as early as allowed)
   * - 4
     - The exchange parser lost framing after a core reset or a cut record.
     - serious
     - After a core reset the parser discards through the first TLAST. A
       record whose length differs from its header is dropped, and its
       symbol is late.
     - ``reset_core`` (reset in mid-record), ``late`` (truncated and
       over-long records)
   * - 5
     - Configuration could tear across a slot boundary, and a sticky clear
       could erase a newer event.
     - serious
     - Shadow registers with a commit. The core applies the whole set at the
       next slot boundary. Status clears act on arrival, and an event in the
       same cycle wins. A clear on its way at a core reset acts before the
       reset or not at all.
     - ``frame`` (writes straddling a slot boundary, clear racing a lane
       error), ``clear_reset`` (a status clear on its way at a core reset,
       ``make bench-clear-reset``)
   * - 6
     - Anchors outside the allocation failed the gate and dropped whole
       bundles.
     - serious
     - Anchors outside a layer's allocation are absent, not gated.
       Interpolation never crosses an allocation boundary, and a lone anchor
       is held.
     - ``gate`` (allocations starting and ending inside a bundle, a 2-PRB
       allocation)
   * - 7
     - The propagation delay from the neighbor's site defeated LS averaging
       and interpolation.
     - serious
     - A common phase step θ: the estimator derotates by e\ :sup:`−jθk` and
       the reconstruction is rotated by e\ :sup:`jθk`.
     - ``theta`` (θ for 0, 1 us and 2.5 us), ``workload`` (1 us)
   * - 8
     - One modulation scale per layer could not serve two UEs on one layer,
       nor DMRS and data in one symbol.
     - serious
     - Up to 16 runs with per-port modulation. Each layer's scale is applied
       per RE on the shared symbol path, and H stays unscaled.
     - ``gate`` (two modulations on one layer, a DMRS symbol with one CDM
       group without data)
   * - 9
     - A 4-bit slot tag could not follow 20 slots a frame.
     - serious
     - The slot count runs modulo 16 and serves only the block: it orders
       records up to eight slots apart and marks slot boundaries and the
       slot of the estimates. A pause of 2\ :sup:`20` − 1 cycles without a
       beat ends the slot, so traffic that comes back after one is never
       taken for an old slot. Through a pause the records are judged against
       the input's position, which the parser steps from the last symbol by
       the free-running slot count, so a record whose symbol the lanes never
       carry is emptied two symbols after that symbol was due. The DMRS
       sequence takes its slot number through each run's ``c_init``.
     - ``frame`` (slot count passing 15), ``pause_records`` and
       ``pause_estimates`` (pauses of 5,000,000 and 8,000,000 cycles),
       ``skipped_symbol``, ``skipped_slot``, ``skipped_queue3`` and
       ``skipped_queue6`` (``make bench-pause``)
   * - 10
     - At two layers the south band was too small for the logic.
     - serious
     - The logic region is sized by area for about 60% local density, and
       columns freed by missing anchors take logic.
     - release run (``runs/release.rst``): the south band is 46.7% full at
       placement; the floorplan check (``scripts/check_floorplan.tcl``) passes
       in CI and on the final database
   * - 11
     - Shift-mode hold of clock-gated flops was never repaired, because the
       flow held ``scan_en`` at 1.
     - serious
     - The flow's shift constraints hold only ``test_mode``. Sign-off holds
       both.
     - sign-off's ``slack`` check in func at FF, which times the gated
       flops' scan-input hold (the shift mode holds ``scan_en`` at 1 and
       times none of them), release run (``runs/release.rst``): hold misses
       only at the four ``xch`` input ports (-7.5 ps)
   * - 12
     - Hold buffers at the macro inputs were not budgeted.
     - minor
     - About 3,500 buffers counted in the size estimate, placed in the
       channels.
     - the clock report of the release run's final database: 3,957 hold
       buffers, over the 3,500 counted (``runs/release.rst``)
   * - 13
     - The DMRS sequence was counted from the subband's edge, and one
       ``c_init`` could not serve two runs with different n\ :sub:`SCID`.
     - serious
     - The header carries ``start_crb`` and the sequence skips 12 Gold bits
       per CRB. Each run carries its own ``c_init``.
     - ``gate`` (``start_crb`` = 72, two runs with different ``c_init``)
   * - 14
     - One idle cycle in the DMRS symbol invalidated the pair's estimates for
       the whole slot.
     - serious
     - Despreading goes on after a gap and the anchors are stored as valid.
       Only bundles of the DMRS symbol whose anchors arrive too late pass
       uncancelled.
     - ``dmrs_gap``
   * - 15
     - An anchor that spans two runs averaged two different precoded
       channels.
     - serious
     - An anchor is built from one run's PRBs only. A PRB whose bundle has
       no usable anchor of its run passes uncancelled and flagged.
     - ``gate`` (an anchor spanning two runs)
   * - 16
     - Anchors absent in the DMRS symbol left an earlier slot's channel in
       the store for later symbols.
     - serious
     - Absent anchors are written with a presence bit, and each antenna has
       a validity bit for the slot.
     - ``gate`` (anchors absent in the DMRS symbol, allocated later)
   * - 17
     - A commit that arrived during an open transfer could be lost.
     - serious
     - The ring node sends from a holding copy and remembers a commit that
       arrives during a transfer. The last commit wins.
     - ``reset_ring``, ``reset_both``
   * - 18
     - No rule said how two anchor flags form the bundle flag.
     - serious
     - A bundle is dropped only when every usable anchor failed the gate,
       and a kept bundle uses both usable anchors' values.
     - ``gate``
