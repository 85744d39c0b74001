===========================================
Surviving mutants 17, 95, 96, 101 and 109
===========================================

Sign-off's ``mutants`` check on the RTL of ``bff97d9`` catches 29 of 30 mutants
over all modules and 18 of 20 in control logic. Three survive, and the check's
own proof gives up on each within its minute, so they count as survivors and
not as equivalent:

    note: survivor 17 (all): rtl/clic_grid_store.sv:412: the value after 'est_served_last_q[i] <= 1'b0;' stuck at 1 in 'est_served_last_q[i] <= 1'b1;', in the logic of u_grid_store.est_served_last_q
    note: survivor 95 (control): rtl/clic_delay_line.sv:219: u_delay_line.next_valid stuck at 1 as the condition of 'if (next_valid) begin', in the logic of u_delay_line.used_slot_q
    note: survivor 109 (control): rtl/clic_interpolator.sv:93: 'step == STEP_DIFFERENCE' stuck at 1 as the condition of 'if (step == STEP_DIFFERENCE) begin', in the logic of u_output_side.g_lane[1].g_layer[0].u_interpolator.difference_i

On the RTL of ``f344c4f``, with the ``boundary`` and ``frame`` runs extended,
the check catches 29 of 30 and 19 of 20 (CI of ``b284880``, the sign-off of
run ``mend``). Mutants 17 and 95 are drawn as before and still survive. The
draw's number 109 now falls on the regenerator (``clic_grid_regen.sv:264``,
``if (start)`` stuck at 1), which the check proves equivalent itself, and the
interpolator mutant above is no longer drawn. ``make mutant-proofs`` still
proves it. On the RTL of ``27209a9`` (the pause and the handshake's
acknowledge in reset) the check again catches 29 of 30 and 19 of 20, with
survivors 17 (now ``clic_grid_store.sv:414``, two port lines further down) and
95 (CI of ``ebc03c5``).

On the RTL of ``5517957`` (the record life) the check catches 29 of 30 and 18
of 20 (sign-off of run life, runs/life-run.rst). Survivor 17 is back at
``clic_grid_store.sv:412``. The draw's number 95 now falls on the parser's new discard of a waiting
header, and the delay line's mutant above moves to number 96:

    note: survivor 95 (control): rtl/clic_xch_parser.sv:262: bit 0 of a constant inverted in 'end else if (head_expired) begin', in the logic of u_grid_store.u_alloc.header_write
    note: survivor 96 (control): rtl/clic_delay_line.sv:219: u_delay_line.next_valid stuck at 1 as the condition of 'if (next_valid) begin', in the logic of u_delay_line.used_slot_q

On the RTL of ``ec7dadb`` (the input position through a pause, which takes
the record age and its discard out) the check catches 29 of 30 and 18 of 20
(``signoff run --only lock,design,bench,mutants,coverage`` on ``3298104``, the
CI step ``bench-mutants``). The delay line's mutant is number 95 again, the
one that ``make mutant-proofs`` proves under its earlier number 96, survivor
17 is unchanged, and the draw's number 101 falls on the parser's new step
count:

    note: survivor 101 (control): rtl/clic_xch_parser.sv:193: u_grid_store.u_parser.step_count_q[9] stuck at 1 (Yosys's $dff, pin Q, bit 9 of 16)

Mutant 101 changes the block: the position steps about twice as fast, so the
records taken before a pause fall behind before their symbols come. It
survives because no run of the signed-off bench has a pause. ``make
mutant-position`` (in CI) builds the bench with that bit stuck in a copy of
the parser and runs ``early_records`` of ``make bench-pause``, which fails on
it at its first DMRS beat after the pause (case cycle 30,365, ``late`` set on
lane 0); with ``MUTANT_MASK=16'h0000`` the copy is the RTL, the run passes, and
the target fails, as it must. The table below is of the draw on ``5517957``.

No bench case can reach any of them, by the arguments below.
Mutants 17, 96 and 109 change a register only in cycles where nothing reads
it, or change the order of two reads that return the same data either way.
Mutant 95 changes only a branch that no input reaches. Mutants 96 and 109 are
proved equivalent by ``make mutant-proofs``. Mutants 17 and 95 rest on the
arguments below, and 17 also on a probe of the bench; no tool has proved
them.

=========== ============================== ======================= ==========================
mutant      change                         where it could show     result
=========== ============================== ======================= ==========================
17          ``est_served_last_q[2]`` is 1  ties on grid SRAM 2     equivalent, by argument
            after the first cycle
95          the discard of a header at     a waiting header's      equivalent, by argument
            its age limit                  expiry
96          ``used_slot_q`` loads on idle  slot release            equivalent, proved
            cycles too
109         ``difference_i`` loads in      ramp step Δ of lane 1,  equivalent, proved
            every cycle                    layer 0
=========== ============================== ======================= ==========================

Mutant 109
==========

The interpolator forms Δ serially after each anchor load. Step 0 loads
``difference_i`` with *H*\ :sub:`1` − *H*\ :sub:`0`, and steps 1 to 7 read it
to build the product. The mutant loads the same difference in every cycle. The
step counter reaches step *n* of 1 to 7 only by counting up from step 0 for *n*
cycles with no load and no reset, so the anchors have not changed since step
0, and the design's register already holds the value that the mutant reloads.
Outside steps 1 to 7 nothing reads the register.

``tb/mutants/interpolator_miter.sv`` puts the interpolator beside its mutated
copy, with every input free and every register at zero at the start (as in
sign-off's own proofs), and compares all outputs. Its helpers state that the
copies agree on every register except ``difference_i``, and on that one in
steps 1 to 7. The proof is by k-induction at depth 4 and covers the module, so
it covers every interpolator (two lanes by ``NUM_LAYERS``) and not only the
instance that was drawn.

Mutant 96
=========

The delay line releases grid slot *s* when a valid beat one stage before C0 no
longer uses the slot that the last valid beat used. The design keeps that slot
in ``used_slot_q`` and loads it on valid beats only. The mutant loads it in
every cycle. An idle beat on the beat bus carries the slot of the beat before
it, because the sequencer changes its slot only when a symbol starts, which
needs a beat on lane 0. An idle cycle therefore loads the slot the register
already holds. After a core reset ``used_q`` is clear, so no release is
judged until the first valid beat, which loads the same slot in both.

``tb/mutants/release_miter.sv`` drives the sequencer from free inputs and feeds
its beat bus to the delay line and to its mutated copy. It compares every
output except the register file's read data, which a stub ties to zero (the
mutant is not in its cone). The helpers follow, for each of the 61 stages,
whether a valid beat has entered since the last core reset, and state that an
idle entry behind such a beat carries its slot. The proof is by k-induction at
depth 4.

Each proof is seen to fail on a bad input. ``make mutant-proofs`` also runs a
bounded search with the output comparison alone on two mutants that do change
the block, and both must fail:

============================================ ======== ====================================
proof                                        result   time
============================================ ======== ====================================
109, k-induction                             pass     1 s
96, k-induction                              pass     10 s
109 with the condition stuck at 0, 20 cycles fail     1 s, ``h_i`` differs at cycle 5
96 with ``used_q`` loaded on idle cycles,    fail     11 s, ``slot_release`` differs at
80 cycles                                             cycle 64
============================================ ======== ====================================

Mutant 95
=========

The parser discards a header that has waited at the head of its input buffer
for ``RECORD_LIFE`` cycles without an empty grid slot. The mutant changes that
branch, and the block differs only once such a header expires, which never
happens. The parser is in its header state only after the record before it
has completed or been dropped, so no slot is filling then, and a header waits
only while both slots are ready or in use. A ready slot holds a record claimed
before the waiting header reached the head, so the slot's age, which runs on
from its own header's, is at least the waiting header's, and the slot is
emptied first. Both slots are in use only until the output side passes the
current symbol's first beat, about 70 cycles after it started, when the
older one is released. The same holds after a core reset, which empties both
slots and clears the age. The runs of ``make bench-pause`` expire ready
records but never a waiting header, and the reference model's tests reach the
discard only on the exchange stream alone, without the slot release.

Mutant 17
=========

The grid store's arbiter serves a reader's second try first, then a first
try, and breaks a tie between the two readers in favour of the one not served
last. ``est_served_last_q[i]`` holds that choice for SRAM *i*. In the mutant it
is stuck at 1 for SRAM 2 after the first cycle, so the canceller's reader wins
every tie on SRAM 2. The argument: no tie on SRAM 2 changes any entry.

1. SRAM 2 holds words 128 to 383 of slot 1 and nothing of slot 0. Both readers
   are on SRAM 2 only when both read slot 1, and that is one symbol, because a
   slot is emptied only after its last beat has passed the tap and it must then
   be filled again before a symbol can use it. The estimator's reader works on
   the beat bus (A + 2) and the canceller's reader at the tap (A + 55), so on
   that symbol the estimator's reader is exactly 53 cycles ahead.
2. A reader asks for a new word only on a beat of lane 0, and the subcarrier
   count then rises by one or returns to 0. A TLAST goes to word 0, which is on
   SRAM 1 for slot 1. So a reader asks for new words of SRAM 2 at most once
   every four cycles, except once, when it enters the symbol. Its first beat
   there is a new word, and the next word boundary may follow in the next
   cycle.
3. Two second tries on SRAM 2 in one cycle *u* need both readers to lose a
   first try on SRAM 2 at *u* − 1, which needs a second try there at *u* − 1
   as well. Its reader lost a first try at *u* − 2 and asked again at *u* − 1,
   so it asked for two new words of SRAM 2 in consecutive cycles. The other
   reader beat it at *u* − 2 and also asked at *u* − 1, so it asked for two new
   words within three cycles (a second try of the first reader's own would
   mean three new words in three cycles). By item 2 both readers would be
   entering the symbol within two cycles of each other, but their entries are
   53 cycles apart. So a second try on SRAM 2 never loses, in the design and
   in the mutant, and ``est_served_last_q[2]`` decides only ties of two first
   tries.
4. After such a tie at cycle *t*, the winner takes its word from its own word
   register and the loser, which wins its second try at *t* + 1, takes its word
   from SRAM 2's read register. Both answer in cycle *t* + 4 with the right
   entries. The read register then holds the later read, and a reader uses it
   only in the answer cycle of its own read, so every entry of both readers is
   the same in every cycle whichever reader wins. Writes are unchanged, because
   the write queue waits on any read request, granted or not.

The probe counted, in a copy of the RTL with counters added (not committed),
the ties that the mutant decides the other way. The ``dmrs_gap`` run has 13
ties on SRAM 2, all with the estimator's reader due to go first, and the
``mutants`` check runs this mutant through all twelve runs without a failure.
No run has two second tries for different rows on any SRAM.

============ ======================= ============================== ===========================
run          ties of first tries     ties the mutant decides        second tries for different
             on SRAM 2               the other way                  rows, any SRAM
============ ======================= ============================== ===========================
dmrs_gap     13                      13                             0
other 11     0                       0                              0
============ ======================= ============================== ===========================

Not checked
===========

* Mutant 95 has no tool proof. A proof would need the ages of the header and
  of both slots and the slot release by the output side together.
* Mutant 17 has no tool proof. A proof would need the slot life cycle, the
  delay line and both readers together, which is beyond a small miter.
* The argument for SRAM 2 holds for any traffic, because a tag change inside
  a sweep only adds an entry to the symbol. The plan's rule that no reader
  loses twice holds only within the interface, where TUSER is constant within
  a sweep. The sequencer also starts a symbol on a tag change inside a sweep,
  without a lane error, and then the two readers can be entering symbols of
  different slots on SRAM 0 or 1 in the same cycle. From reasoning alone (not
  simulated): if the canceller's reader enters a symbol of slot 0 at
  subcarrier 1,499 in the cycle in which the estimator's reader enters a DMRS
  symbol of slot 1 at subcarrier 15 (52 beats and one idle cycle later at the
  input), both readers ask again on SRAM 1 for different rows in one cycle,
  and one of them answers with a stale word.

The sign-off figures above come from ``signoff run signoff/clic.toml --only
lock,design,bench,mutants -j 4`` on ``a219b2d`` (bench 28 s, mutants 497 s).
