=====================================================
Records of a skipped slot through a pause (run queue)
=====================================================

The defect
==========

Records of an SBFD slot that the lanes skip, queued on the exchange stream
before or during a pause, held the grid slots through the traffic after the
pause. In a pause one grid slot stays in use by the last symbol before it.
The first queued record took the other. Each later header waited at the head
of the parser's input buffer, and every record behind it waited on the stream.
The parser of ``5517957`` emptied a record that no symbol had taken 4,000,000
cycles after its header reached the head of that buffer, so the records of the
skipped slot reached the head one after another, up to eight slots after they
were queued, and each then held a grid slot for up to eight slots more. The
records of the traffic after the pause, offered in time for their own symbols,
waited behind them, and the DMRS symbols of the first slots after the pause
were late, so those slots passed uncancelled.

Since ``ec7dadb`` the parser keeps the input's position through a pause: two
symbols before the tag of the last symbol that started, stepped one symbol
every 35,714 cycles after its first beat. From a pause until the next symbol,
a record whose tag is not after the position is behind the input and is
emptied, or its waiting header discarded (doc/plan.rst, Grid slots). Each
queued record of the skipped slot falls behind one symbol after the one before
it; in ``skipped_queue6`` the last of six falls behind 48 symbols (1.71
million cycles, 3.4 slots) after the first beat of the last symbol before the
pause, long before the traffic comes back. The record age and ``RECORD_LIFE`` are gone. The
traffic after a pause must keep to the free-running slot count, within three
symbols early and two late (doc/interface.rst, Received lanes), and a record
may be offered at most 3,750,000 cycles before its symbol (Timing of a
record).

The tests
=========

``skipped_queue3`` and ``skipped_queue6`` (``make bench-pause``, and at four
layers ``make bench-layers4``) are the inputs of the defect: slots of 14
symbols of 35,714 cycles, thirteen slots without a received beat, the records
of symbols 2 to 4 (or 2 to 7) of the skipped slot count 6 queued 30,000 cycles
before their symbols would begin, and symbols 2 and 3 of slot counts 0, 2, 4
and 6 and symbol 4 of slot count 6, each record 30,000 cycles ahead
(tests/cases_pause/README.rst). Each was run on the RTL before the change, in
a worktree of ``50ae0e6``, and on ``ec7dadb``:

================================= ================================================ ==============
test                              on 50ae0e6                                       on ec7dadb
================================= ================================================ ==============
``skipped_queue3``, two layers    fail: the header of symbol 3 of the skipped      pass
                                  slot waits behind the DMRS record, which keeps
                                  its grid slot until its age of eight slots, and
                                  the bench stops (``exchange beat 153 still
                                  waits at the pause of cycle 14783``)
``skipped_queue6``, two layers    fail, as above (beat 153, cycle 14785)            pass
``skipped_queue3``, four layers   fail, as above (beat 441, cycle 14789)            pass
``skipped_queue6``, four layers   fail, as above (beat 441, cycle 14789)            pass
================================= ================================================ ==============

The bench holds the exchange idle through a hold of the case, so the rest of
each waiting record is offered 2,000 cycles before the instant the record
ahead of it falls behind the input. On the RTL before the change that instant
does not come, the record still waits at the next hold, and the bench stops
there rather than reaching the late symbols.

The earlier runs of ``make bench-pause`` (``pause_records``,
``pause_estimates``, ``early_records``, ``early_records_long``,
``skipped_symbol``, ``skipped_slot``) and of ``make bench-layers4`` pass on
``ec7dadb``. ``skipped_slot`` was generated again with the new rule in the
reference model: its clk-time stimulus is the same, the holds of the case sit
elsewhere, and its expected outputs are unchanged.

Sign-off's mutant 101 of ``ec7dadb``, a stuck bit of the parser's step count,
survives the signed-off bench, which has no pause; ``make mutant-position``
shows ``early_records`` failing on it (runs/mutants.rst).

How it ran
==========

One ``make signoff`` of ``ec7dadb`` in a worktree of its own, from an empty
build folder, ORFS on 8 threads, started at 08:31 UTC on 2026-12-31, with a
local CI run of ``73e3db8`` beside it from 09:02 to 11:03 (14 of 14 steps
passed). Stage times are from the logs' dates, to the minute.

============================== ========== ============ =======================================================
stage                          ended      peak memory  result
============================== ========== ============ =======================================================
synthesis                      08:45      1.3 GB       132,785 cells in yosys's statistics
floorplan                      08:51
placement                      09:46      2.5 GB       timing-driven global placement: worst slack +35.5 ps
clock tree and repair          09:59      3.1 GB       1,526 hold buffers
global route and repair        10:22      4.1 GB       worst slack +10.59 ps, 176 more hold buffers
detailed route                 11:43      40.6 GB      23,996, 1,742, 566, 3 and 0 violations, 80 min
fill, routed database          11:47
first ECO round                13:33                   final database of run ``eco``
second ECO round               stopped                 in its detailed route, with its session
============================== ========== ============ =======================================================

The record was written at 14:22, when the second ECO round was routing. The
run stopped there with its session and has no sign-off, and no figure of the
README's table comes from it. ``make signoff`` of ``94fe2d2``, which has this
run's RTL and flow, fails setup at SS by 22.73 ps after both ECO rounds; run
swap repeats this run up to the first ECO round and finds the cause
(runs/swap-run.rst). Run life (made from
``a551422``, with the RTL of ``5517957`` and the flow of ``b3c94c7``) stays the
last finished and signed-off layout. The timing figures above are the flow's
own reports at SS, not sign-off's; the SRAM views are typical-only, so paths
through the macros are estimates.
