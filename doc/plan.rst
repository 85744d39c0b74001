=============================
CLIC design specification
=============================

The cross-link interference canceller (``clic``) removes a neighboring gNB's
downlink from our uplink subband in SBFD slots. For each received resource
element (RE) at antenna *a* and subcarrier *k* it outputs

.. math::

   z[a,k] = y[a,k] - e^{j\theta k} \sum_l H_l[a,k]\, x_l[k]

where *x_l* is the neighbor's layer-*l* transmit symbol, rebuilt from the
exchanged schedule and coded bits, *H_l* is the channel from that layer to
antenna *a*, estimated from the neighbor's type-1 PDSCH DMRS, and θ is the
phase step per subcarrier that the propagation delay from the neighbor's site
adds. The block is hardened flat as one level on ASAP7 at 1.0 GHz. This
document is the specification: sizes, arithmetic, units, memories, clocks,
resets, latency and floorplan. Ports, the exchange record, the register ring
and the registers are specified in ``doc/interface.rst``.

Numbers
=======

=============================== ==============================================
item                            value
=============================== ==============================================
subband                         128 PRB, 1,536 subcarriers
receive antennas                32, 16 on each lane
anchors                         64 per antenna and layer, one per two PRBs
precoding bundles               32 of 4 PRBs (48 subcarriers)
interfering layers              ``NUM_LAYERS`` (2 to 4), layer *l* is DMRS
                                port 1000 + *l*
symbol                          16 antenna sweeps of 1,536 cycles, 24,576
                                cycles (69% of a 35.7 us symbol)
received RE                     16-bit I and Q, two's complement
anchor                          18-bit I and Q, gate flag, presence bit
grid entry                      8 bits per layer and RE
latency                         fixed for every RE, at most 72 cycles
=============================== ==============================================

The uplink subband starts on a multiple of four CRBs of the carrier grid, so
precoding bundles are aligned to the subband's first PRB. This is an
integration rule.

Data flow
=========

The two received lanes advance together. In every cycle with valid data,
lane 0 and lane 1 carry the same symbol and subcarrier for two different
antennas. Each lane sweeps one antenna from subcarrier 0 to 1,535 (TLAST on
the last), then the next antenna. A symbol may hold fewer than 16 sweeps, each
of a different antenna pair, in any order. The regenerated grid is common to
all antennas, so one grid read serves both lanes.

Every unit advances only on valid beats, except the output side, which runs a
fixed number of cycles behind the input. A received beat is written into the
delay line together with its sideband, and it leaves the canceller exactly
*L* cycles after it was accepted, whether it was cancelled or not.

The input side (sequencer, estimator and the estimator's grid reader) works in
the cycle after a beat is accepted. The output side (scaled symbols,
interpolators, canceller lanes) works on the beat as it leaves the delay line,
and reads the grid store and the anchor store a few cycles ahead of it
through a lookahead tap of the sideband.

Units
-----

========================= =====================================================
unit                      function
========================= =====================================================
exchange parser           Frames exchange records, checks their length and
                          run list, claims a grid slot and feeds the coded bits
                          to the regenerator.
grid regenerator          Maps coded bits to QAM levels, inserts the DMRS from
                          each run's Gold sequence and writes grid words.
grid store                Three 256x128 SRAMs, two symbol slots, two readers
                          and a port arbiter.
allocation table          The run list of each slot in flops, with a lookup
                          port for each reader.
sequencer                 Lane counters, lane errors, symbol starts, slot
                          claims, late and no-estimate decisions, estimate
                          validity, configuration switching, status events.
DMRS estimator            Derotation, least-squares despreading per anchor,
                          residual power and the gate. DMRS symbol only.
anchor store              ``NUM_LAYERS`` 2048x39 SRAMs, written in the DMRS
                          symbol, read in later symbols of the slot.
scaled symbols            Each layer's level times its scale for the RE, zero
                          where the port is not active. Shared by both lanes.
interpolators             One per lane and layer. Linear within a bundle, hold
                          at its edges and at allocation boundaries.
canceller lanes           Complex multiply, layer sum, rotation, subtract,
                          round and saturate.
delay line                One 64x64 two-port register file for both lanes'
                          received REs, with the per-beat sideband in flops.
register ring node        Ring clock domain. Registers, commit and status
                          transfers to and from the core.
========================= =====================================================

Arithmetic
==========

Every operation below is exact integer arithmetic. ``>>`` is an arithmetic
shift (floor), "round" means add half an LSB and then shift, and "saturate to
*n* bits" clamps to the two's complement range of *n* bits. The reference model
in ``model/`` implements these definitions bit for bit.

QAM levels
----------

The regenerator maps the coded bits *b0, b1, ...* of each QAM symbol to odd
integer levels on each axis, as in 3GPP TS 38.211 section 5.1, without the
normalization:

========= ===================================================================
scheme    I level (Q takes b1, b3, b5, b7 in the same places)
========= ===================================================================
QPSK      (1-2b0)
16QAM     (1-2b0)(2-(1-2b2))
64QAM     (1-2b0)(4-(1-2b2)(2-(1-2b4)))
256QAM    (1-2b0)(8-(1-2b2)(4-(1-2b4)(2-(1-2b6))))
========= ===================================================================

A grid entry holds the I level in bits [3:0] and the Q level in bits [7:4],
each coded as (level + 15) / 2, so levels -15 to 15 use codes 0 to 15. An
entry of a layer that is not active at the RE is written as zero and never
read.

DMRS values
-----------

Layer *l* uses DMRS port 1000 + *l*, in CDM group *g* = *l* >> 1. Group 0
occupies the even subcarriers of the DMRS symbol and group 1 the odd ones. The
DMRS entry of port *l* at subcarrier *k* of the subband is

.. math::

   (1 - 2c(2m)) \cdot w + j (1 - 2c(2m+1)) \cdot w

with *k*\ :sub:`abs` = 12 × (``start_crb`` + PRB) + (*k* mod 12), *n* = ⌊*k*\
:sub:`abs`/4⌋, *k'* = ((*k*\ :sub:`abs` − *g*) mod 4) / 2, *m* = 2\ *n* + *k'*,
and the cover code *w* = (−1)\ :sup:`k'` for ports 1001 and 1003, +1 for ports
1000 and 1002. *c* is the Gold sequence of TS 38.211 section 5.2.1
(*N*\ :sub:`c` = 1600) started from the run's ``c_init``. The sequence is
counted from CRB 0, so the first DMRS value of a subband that starts at CRB 72
is *r*\ (432), from Gold bits 864 and 865. Each PRB takes 12 Gold bits, and
both CDM groups use the same *r*\ (*m*).

The record says how many CDM groups carry no data (``nd2``). With two, the
REs of the other group are empty for port *l*. With one, only group 0 carries
DMRS: the odd REs carry data for every active port, the even REs carry the
group 0 DMRS of ports 1000 and 1001, and ports 1002 and 1003 have no DMRS.
They carry data on every RE of their run, and their anchors are absent.

Scaled symbols
--------------

The scaled symbol of layer *l* at an RE is *x* = level × *s*, on each axis,
with the scale *s* in units of 1/2048. The channel estimate is counted per
unit DMRS symbol (±1 ± j), so the DMRS scale is 2048, and the data scale is
the modulation's amplitude relative to the DMRS amplitude:

============ ======= ======= ======= ========
``nd2``      QPSK    16QAM   64QAM   256QAM
============ ======= ======= ======= ========
0 (1 group)  2048    916     447     222
1 (2 groups) 1448    648     316     157
============ ======= ======= ======= ========

These are round(2048 × √2 / √E) and round(2048 / √E), with *E* = 2, 10, 42
and 170. *x* is zero where the port is not in the RE's run, and on the other
group's DMRS REs when ``nd2`` = 1. *x* fits 13 bits signed (largest 15 × 222 =
3,330).

Phase rotation
--------------

θ is a 16-bit register, a fraction of 2π. The phase of subcarrier *k* is
*p* = θ·*k* mod 2\ :sup:`16`, accumulated by adding θ on every valid beat of a
sweep, starting from 0 at subcarrier 0. The rotator turns *p* into *w* =
(*w*\ :sub:`c`, *w*\ :sub:`s`) ≈ 16384 · e\ :sup:`j2πp/65536`:

1. *q* = *p*\ [15:14], *i* = *p*\ [13:8], *f* = *p*\ [7:0].
2. *c*\ :sub:`0` = round(16384 cos(2π*i*/256)), *s*\ :sub:`0` = round(16384
   sin(2π*i*/256)), from a 64-entry table.
3. *d* = (*f* × 25736) >> 12, the fine angle in units of 2\ :sup:`-16` rad.
4. *c*\ :sub:`1` = *c*\ :sub:`0` − ((*s*\ :sub:`0` × *d*) >> 16), *s*\ :sub:`1`
   = *s*\ :sub:`0` + ((*c*\ :sub:`0` × *d*) >> 16).
5. By quadrant *q* = 0, 1, 2, 3: *w* = (*c*\ :sub:`1`, *s*\ :sub:`1`),
   (−*s*\ :sub:`1`, *c*\ :sub:`1`), (−*c*\ :sub:`1`, −*s*\ :sub:`1`),
   (*s*\ :sub:`1`, −*c*\ :sub:`1`).

*w*\ :sub:`c` and *w*\ :sub:`s` fit 16 bits signed. The first-order fine step
leaves a magnitude error under 0.04%, far below the cancellation depth that
16-bit data allows.

The block supports propagation delays up to 2.5 us (θ = 4915). The linear
ramp follows the channel's phase slope across a bundle only approximately,
and longer delays leave more residual after cancellation.

Estimation
----------

In the DMRS symbol the estimator derotates each lane's *y* by *w*:

.. math::

   y'_I = (y_I w_c + y_Q w_s) >> 14, \quad y'_Q = (y_Q w_c - y_I w_s) >> 14

Anchor *j* of layer *l* covers PRBs 2\ *j* and 2\ *j* + 1 (subcarriers 24\ *j*
to 24\ *j* + 23). It is present when both PRBs lie in one run of the symbol's
allocation list, the run has port *l*, and port *l* has DMRS in this symbol.
An anchor is built from one run's PRBs only, so a present anchor always has 12
DMRS REs of its group. For each lane and present layer, an add/subtract
correlator sums over those 12 REs, with (*s*\ :sub:`I`, *s*\ :sub:`Q`) the
signs of the layer's DMRS entry:

.. math::

   A_I = \sum s_I y'_I + s_Q y'_Q, \quad A_Q = \sum s_I y'_Q - s_Q y'_I

This is the add/subtract form of "Real-time implementation of an efficient
Golay correlator (EGC)" (section 2, Proposed algorithm), applied to
the ±1 cover and QPSK signs, so no multiplier is needed. The estimate is *G* =
*A* / 24 per unit DMRS symbol, kept with two fractional bits as *G*\ :sub:`18`
= (*A* × 43691 + 2\ :sup:`17`) >> 18, saturated to 18 bits, on each axis.

The gate follows the noise-scaled threshold step of "Hardware Implementation
of Proposed CAMP algorithm for Pulsed Radar" (section 3, where the threshold
estimation follows the noise estimation). For each lane, anchor and CDM group
*g*:

* *E* = Σ (*y'*\ :sub:`I`\ ² + *y'*\ :sub:`Q`\ ²) over the group's 12 REs in
  the anchor, exact.
* *S*\ :sub:`l` = *G*\ :sub:`18,I`\ ² + *G*\ :sub:`18,Q`\ ² for each present
  layer of the group.
* The energy that the estimates explain is (3 Σ\ :sub:`l` *S*\ :sub:`l`) >> 1,
  summed before the shift,
  and the residual *R* = max(*E* − explained, 0).
* With *n* present layers in the group, layer *l* passes the gate when
  ((12 − *n*) × 3 × *S*\ :sub:`l`) × 128 > *T* × *R*, with *T* the 16-bit
  ``gate_threshold`` register in units of 1/256.

The test compares 24\|*G*\|\ ² with *T* times the noise estimate *R* / (12 −
*n*), which has only 12 − *n* complex degrees of freedom. Under noise alone the
false-alarm probability is therefore (1 + *T* / (12 − *n*))\ :sup:`−(12 − n)`.
The default *T* = 3537/256 = 13.82 gives 1.3 × 10\ :sup:`−4` with one present
layer in the group and 1.7 × 10\ :sup:`−4` with two. The 10\ :sup:`−6` used in
section 4 of the radar paper needs *T* = 7,072/256 (*n* = 1) or 7,632/256
(*n* = 2). Where *S* and *R* are both zero the anchor fails.

The anchor word is {0, present, gate, *G*\ :sub:`Q`\ [17:0], *G*\ :sub:`I`\
[17:0]}, 39 bits. An absent anchor is written with present = 0, gate = 0 and
zero values.

Interpolation
-------------

Bundle *b* holds anchors 2\ *b* and 2\ *b* + 1 and subcarriers 48\ *b* to
48\ *b* + 47. For an RE at position *m* in its bundle, in PRB *p* of run *r*
(the current symbol's run that holds *p*), and for layer *l* of that run:

* anchor *i* of the bundle is usable when its word is present and run *r*
  covers both of its PRBs;
* both usable: *H* = *H*\ :sub:`0` for *m* < 12, the ramp for 12 ≤ *m* < 36,
  *H*\ :sub:`1` for *m* ≥ 36;
* one usable: *H* is that anchor's value for the whole bundle;
* none usable: the RE passes uncancelled, flagged ``no_estimate``.

The ramp uses Δ = ((*H*\ :sub:`1` − *H*\ :sub:`0`) × 2731) >> 10 on each axis,
in units of 2\ :sup:`-6` of *H*. The accumulator starts at (*H*\ :sub:`0` << 6)
+ (Δ >> 1) for *m* = 12 and adds Δ on every later valid beat of the bundle,
and the ramp value is (acc + 32) >> 6. Written out, the ramp at *m* is
((*H*\ :sub:`0` << 6) + (Δ >> 1) + (*m* − 12)Δ + 32) >> 6.

The bundle flag of layer *l* at the RE is the OR of the gate flags of its
usable anchors: a bundle is dropped only when every usable anchor failed the
gate, and a kept bundle uses the values of both usable anchors, a failed one
included. A dropped layer contributes zero.

Cancellation
------------

For each lane and RE:

1. *P*\ :sub:`l` = *H*\ :sub:`l` × *x*\ :sub:`l` (complex, 18 × 13 bits), in
   units of 2\ :sup:`-13` of *y*; zero for a dropped or inactive layer.
2. *S* = Σ\ :sub:`l` *P*\ :sub:`l`, then *S*\ :sub:`t` = *S* >> 9, saturated
   to 24 bits (units of 2\ :sup:`-4`).
3. *Z* = *S*\ :sub:`t` × *w*, complex, then *Z*\ :sub:`t` = *Z* >> 14.
4. *out* = ((*y* << 4) − *Z*\ :sub:`t` + 8) >> 4, saturated to 16 bits.

An RE that passes uncancelled takes *Z*\ :sub:`t` = 0, so it leaves with
exactly its received value.

Timing of the DMRS symbol
=========================

In the DMRS symbol each anchor is used as soon as it is estimated. Let A(*k*)
be the cycle in which subcarrier *k* of a sweep is accepted. The canceller's
first stage holds subcarrier *k* in cycle A(*k*) + 63, and the interpolators
load the anchors of bundle *b* at the end of cycle A(48\ *b*) + 61. The
estimator delivers anchor *j* (value, gate flag and presence) in cycle
A(24\ *j* + 23) + 14 exactly, because its pipeline runs every cycle once the
anchor's last RE is in. Without gaps, A(48\ *b* + 47) + 14 = A(48\ *b*)
+ 61, so every anchor arrives in time.

A gap (TVALID low) inside a sweep delays the anchors but not the output. A
bundle whose anchors have not been delivered when the interpolators load it
passes uncancelled and flagged ``no_estimate`` in the DMRS symbol only. The
budget has no slack, so one idle cycle among a bundle's 48 REs of the DMRS
symbol makes that bundle late. Only the second anchor decides, because a gap
that delays the first anchor delays the second one too. The
estimator still finishes those anchors and writes them to the anchor store as
usual, so later symbols use them.

The flag chain from subcarrier 47's acceptance to the bundle flag at canceller
stage C3 has 19 cycles: 14 in the estimator, 2 in the interpolator load and 3
in the canceller.

Per-symbol state
================

Every per-symbol state (grid slot, allocation list, estimate validity,
configuration) belongs to the REs that use it. Near a symbol boundary the
pipeline holds the tail of one symbol and the head of the next, so a grid slot
is freed only when the first beat of a later symbol leaves the canceller.

Grid slots
----------

Each slot holds 384 grid words of one symbol, with its allocation list, tag
and DMRS flag. A slot is empty, filling, ready or in use.

* A record header whose tag is not after the input's current symbol is stale:
  the record is read and discarded. Otherwise the parser waits for an empty
  slot and fills it.
* When the first beat of a new symbol is accepted, the sequencer looks for a
  ready slot with that tag. If there is one, the symbol is on time and the slot
  becomes in use. Otherwise the symbol is late. Ready or filling slots whose
  tag is now behind the input are emptied, and a filling slot whose record
  later completes with such a tag is emptied at once.
* From the first symbol after a core reset on, the parser also judges records
  against the input's position, in running traffic and through a pause alike.
  The position starts two symbols before the tag of each symbol that starts
  and steps one symbol, from symbol 13 to symbol 0 of the next slot count,
  after 35,714 cycles, or 35,715 from symbols 3, 6, 10 and 13, so that any 14
  steps take 500,000 cycles, one slot of 0.5 ms at 1.0 GHz, counted from that
  symbol's first beat; the slot count is free-running, so the traffic is due
  at its tags (doc/interface.rst, Received lanes). A tag that is not after the
  position is behind the input: a header is read and discarded, which sets
  ``stale_record``, a ready slot is emptied at once and a filling one when its
  record completes, with no status bit. This rule empties every record whose
  symbol never comes, however many such records are queued and whether or not
  a pause follows: each falls behind one symbol after the one before it, two
  symbols after its symbol was due, so the records behind it on the stream
  reach the grid slots in time for their own symbols. At a pause the position
  is already at least 27 symbols past the last symbol's tag, because the pause
  comes 2\ :sup:`20` − 1 cycles after the last beat. After a core reset there
  is no position until the first symbol.
* A slot in use is emptied when the output side sees a valid beat that no
  longer uses it.

The parser judges a header in every cycle that it holds it at the head of its
input buffer, not when the header is accepted, so a header that waits for an
empty slot is judged again throughout the wait. When its own symbol starts
during the wait, the record is read and discarded as stale and sets
``stale_record`` (the symbol is late either way). Before the first symbol after
a reset no record is stale, and before the first symbol after a pause only
records behind the input's position are. A record is good when all its coded
beats were loaded and fewer than 64 bits were left unread.

Tags are compared as 8-bit numbers {slot count, symbol}: a tag is after
another when their difference modulo 256, read as a signed 8-bit number, is
positive. This orders records up to eight slots apart across the wrap of the
slot count.

A long gap in the received traffic ends its slot. The sequencer counts the
``clk`` cycles without a beat at its input register, and a run of
2\ :sup:`20` − 1 such cycles (1.05 ms at 1.0 GHz, about two slots of 0.5 ms) is
a pause. In its last cycle the current symbol is dropped. The records taken
before it stay until the input's position passes them (above), and the next
symbol judges them as any symbol does. The slot
in use stays until the next symbol's first beat leaves, as without a pause.
The next symbol is then judged as the first after a core reset: no record is
stale against a symbol before the pause, no estimates are carried over
(Estimate validity), and its first beat is a slot boundary (Configuration). A
core reset sets the count to its end, so no pause comes before the first beat
after a reset.

Estimate validity
-----------------

Estimates belong to the slot whose DMRS symbol produced them. The sequencer
keeps the slot count of the last on-time DMRS symbol and a bit per antenna,
cleared at the start of every on-time DMRS symbol and set at the end of each
sweep of that symbol that had no lane error. A beat of a later symbol uses
estimates only when its slot count matches and its antenna's bit is set.
Otherwise it passes uncancelled and flagged ``no_estimate``. A late DMRS
symbol leaves its whole slot without estimates. After a core reset no slot has
estimates.

A symbol whose tag is not after the previous symbol's also clears the bits,
and has no estimates itself unless it is an on-time DMRS symbol. A pause
(Grid slots) clears them too, so traffic that comes back after
2\ :sup:`20` − 1 cycles or more without a beat starts a new slot, whatever its
tags, and only an on-time DMRS symbol of that slot gives it estimates. A
shorter gap spans at most about two slots, well within the eight slots that
the tags order, and is judged by the tags alone. Traffic that comes back after
it keeps its estimates unless its slot count differs from the kept one or its
first symbol is not after the last one seen.

In every on-time DMRS symbol the estimator writes all 64 anchors of every
swept antenna and layer, absent ones with the presence bit clear, so a later
symbol can never use a channel left from an earlier slot.

Lane errors
-----------

Each lane counts its own subcarriers from its last TLAST, and a count with no
TLAST stops at 2,047. A core reset sets both counts to 0. A beat where the
lanes disagree (TVALID, symbol tag, TLAST or subcarrier count), or a TLAST at
any subcarrier but 1,535, or subcarrier 1,535 without TLAST, is a lane error.
From a lane error until both lanes start a sweep in the same cycle, both lanes
pass uncancelled and flagged ``lane_error``, and the ``lane_error`` status bit
is set. The beat that shows the error is itself flagged, and a beat in which
both lanes are at subcarrier 0 ends the error state. In the DMRS symbol the estimator writes the pair's remaining anchors of
that sweep as absent, and the sweep does not set the antennas' validity bits.

Configuration
-------------

The ring node sends a committed register set to the core by a four-phase
handshake (40 bits: whether a set is sent, the clear mask, ``enable``, θ and
the threshold). The core sends its status the other way (23 bits: whether it
needs the committed set, the θ in use and the six status bits). A reset of
the receiving side raises its acknowledge, which falls only once the request
is low, so a request that is high during the reset ends without a capture.
Each word is thus taken at most once, and never after a reset that came while
it was on its way. A sender starts no request while it sees the acknowledge
high.

The core holds a set as pending and applies it at the next slot boundary, the
first beat whose slot count differs from the previous beat's, or the first beat
after a reset or after a pause of 2\ :sup:`20` − 1 cycles without a beat (Grid
slots).
Symbol starts and slot boundaries follow lane 0.
The input side switches at that beat, and the output side switches when that
beat reaches it, so every RE is processed with one set throughout. An applied
set waits in a two-entry queue until its beat reaches the output side, so
boundaries may follow each other at any distance. The handshake delivers a
set at most once in about 50 cycles and a beat takes 53 to reach the output
side, so two entries are enough. A set that would be a third would stay
pending until a later boundary.

Memories
========

================ ===================== ======= ==============================
instance         kit macro             count   use
================ ===================== ======= ==============================
anchor store     fakeram7_2048x39      NL      address {antenna, anchor}
grid store       fakeram_256x128       3       slot *s* word *w* at linear
                                               address 384\ *s* + *w*
delay line       fakeregfile_64x64     1       both lanes' *y*, 62 deep
================ ===================== ======= ==============================

Port bandwidth
--------------

Grid store. A reader needs one 128-bit word per four beats (4 subcarriers ×
4 layers × 8 bits). The estimator reader and the canceller reader together take
at most two of every four cycles of one SRAM, and the regenerator writes one
word per four cycles, so each SRAM port is at most 75% busy. Readers have
priority, and a reader that loses asks again in the next cycle, ahead of new
requests. When both readers ask for the same SRAM in one cycle the one that
was not served last goes first, and when both ask again for the same word one
read serves both. Each reader returns an RE's entries a fixed four cycles after
it is asked, which covers one lost arbitration. No reader loses twice, because
a reader asks for new words of one SRAM less than four cycles apart only when a
sweep restarts at subcarrier 0. The later word is then word 0 of the slot,
which on a given SRAM is the same word for both readers.

Anchor store. Per layer, the DMRS symbol writes two anchors (one per lane)
every 24 cycles, and later symbols read four anchors (two per lane and
bundle) every 48 cycles: two accesses per 24 cycles. Writes and reads of one
symbol never meet, and at a symbol boundary they meet on different antennas,
so the order of a read and a write in the same cycle is free.

Delay line. One write and one read every cycle, on separate ports. The kit's
Verilog model of fakeregfile_64x64 has the wrong ports, so ``sim/`` holds the
project's model. Every macro view is typical-only: timing through the macros
carries a 10% derate and every figure that rests on them is an estimate.

Latency
=======

=============== ==============================================================
cycle           stage
=============== ==============================================================
A               the beat is accepted
A + 1           input register
A + 2           sequencer decision, the beat bus
A + 55          lookahead tap of the sideband
A + 63          delay line output, canceller stage C0 (y, x and H of the RE)
A + 64 to A+70  canceller stages C1 to C7
A + 71          output register, the cancelled beat is valid
=============== ==============================================================

This gives L = 71 for every RE, with D = 61 cycles from the beat bus to the
delay line output. The sideband (valid, TLAST, tags, flags and
slot) runs beside the delay line in flops, one entry per beat, so any
sequence of sweeps, short ones included, leaves with its own tags. The
output side reads the sideband at the tap, eight cycles ahead of stage C0, to
fetch grid entries and anchors.

Clocks, resets and modes
========================

=========== ========================= ===========================================
clock       period                    domain
=========== ========================= ===========================================
clk         1.0 ns (func), 10 ns      all datapath and control
            (shift)
ring_clk    10 ns                     ring node and its side of the crossings
=========== ========================= ===========================================

The two clocks are asynchronous. Each reset is synchronized into its own domain
by two flip-flops and then used synchronously, because ASAP7's scan flip-flops
have no asynchronous reset. ``ring_rst_n`` also has a synchronizer on ``clk``,
which holds off the core's configuration receiver. Only control state is
reset. ``test_mode`` holds every synchronized reset inactive, so scan capture
controls every flop.

Core reset
----------

``rst_n`` must stay low for at least 16 ``clk`` cycles with ``clk`` running. A
core reset alone clears every valid bit of the pipeline and the sideband,
empties both grid slots, invalidates the estimates, clears the pending
configuration and the sticky status, and holds every TREADY and TVALID low.
The reset passes the two-flop synchronizer first, so TREADY can stay high on
the first three ``clk`` edges after ``rst_n`` falls (four when the fall is too
close to the first edge for the synchronizer to take it), and beats
transferred on them are lost with the pipeline. After that every TREADY and
cancelled TVALID is low. TREADY rises no later than the fourth cycle after the
synchronized reset ends. After a core reset the exchange parser discards beats
up to and including the first TLAST, and sets no status bit for them. The ring
node keeps its registers: the core asks for the committed set in its next
status transfer, and applies it at the next slot boundary. Until then the core
uses the register defaults. The core takes no transfer from the ring during
the 32 cycles after its synchronized reset ends. A commit or status clear whose
transfer has started when the core reset comes acts before the reset or not at
all, never after it. The reset clears the status anyway, and a dropped commit
reaches the core with the committed set that the core asks for. The core's
acknowledge is high from the reset to the end of those 32 cycles, and the ring
node starts no transfer while it sees it high, so a commit or clear that the
node takes then is sent afterwards.

Ring reset
----------

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles with
``ring_clk`` running. A ring reset alone returns the registers to their
defaults and commits them to the core as an ordinary update. The core sees
``ring_rst_n`` through its own synchronizer and takes no transfer from the ring
while it is low, so nothing the ring node held before its reset reaches the
core. A transfer that was open is abandoned on the ring side, and
the core has its word only if it took it before it saw the ring reset, never
afterwards. The committed defaults follow either way. A status word on its
way to the ring node at the reset is taken before it or not at all, and the
next one follows.

After a reset of its own side, a sender waits before it loads its holding
register again (32 ``clk`` cycles in the core, 2 ``ring_clk`` cycles in the
ring node). Without the wait, a new request could change the held data while
the other side is still capturing a request that the reset cut.

The 16-cycle and 8-cycle minimums cover the two-flop synchronizer and one
cycle of synchronous clear, with margin. The core's view of the ring reset
need not outlast the ring node's request to the core, because the core's
acknowledge stays high until that request is low.

After power-up both resets must be applied, because neither side has defined
registers before its own reset. They may come in either order. When the core
reset ends first, ``ring_rst_n`` must fall no later than 24 ``clk`` cycles after
``rst_n`` rises, so that the core sees the ring reset before its 32-cycle hold
ends.

Modes
-----

======= ======== ========== ==========================================
mode    clk      ring_clk   held by case analysis at sign-off
======= ======== ========== ==========================================
func    1.0 ns   10 ns      scan_en = 0, test_mode = 0
shift   10 ns    10 ns      scan_en = 1, test_mode = 1
======= ======== ========== ==========================================

The flow's shift constraints leave ``scan_en`` free and hold only
``test_mode``, because OpenSTA passes no clock edge through an ICG whose test
enable is held at 1, and the flow would then leave the gated flops' shift hold
unrepaired.

Cell list, scan and clock gating
================================

``scripts/cell_list.py`` derives the approved list from the installed Liberty
at build time: no fractional drive (names with ``xp`` or ``x1p``, ``x2p67`` and
so on), no latch but the ICG cells, no AND-OR or OR-AND gate of more than four
inputs, and SLVT at most 25% of instances. The same script checks the
synthesized and routed netlists.

Synthesis maps flops to DFFHQN only, and an odb pass swaps them for SDFH and
stitches chains by location. Chains 0 to 6 hold ``clk`` flops and chain 7 the
``ring_clk`` flops, because lockup latches are not on the list. Clock gates are
ICG cells, explicit in the estimator and the regenerator and inserted by
synthesis elsewhere, with their test enable on ``scan_en``. The reset
synchronizers' first stages are not on a chain, and no chain ends on a
synchronizer's first stage.

Clock tree
==========

The ``clk`` pin enters on the north edge above the channel between the anchor
SRAMs A0 and A1 (x = 116 um), so that the trunk runs straight down the channel
into the south band, where most of the 15,500 registers sit.

The tree ends at leaf drivers that the flow places before the tree builder
runs (``flow/clock_groups.tcl``). Every register hangs on a leaf driver of its
own group: a clock gate for gated registers, a buffer for free ones. Groups
are formed by location, halving the sinks across the longer side until a group
has at most 24 sinks within a half perimeter of 25 um. A gate keeps its first
group and is cloned for the others, with the same enable and test enable. A
gate behind another gate (the estimator's datapath gate and the grid store's
front gate each have such gates behind them) takes the root clock instead, and
an AND of both enables, so that no gate sits below another. The leaf driver is
sized to its group (ICGx2 to ICGx4 and BUFx4 to BUFx8 for up to 8, 16 and 24
sinks). Each macro's clock pins get a driver of their own (BUFx16f, or a
clone of the gate in front of it) from placement on, so that the placer keeps
the driver beside the pin. The builder then balances about 1,550 leaf drivers
with BUFx24 at the root and BUFx12 or BUFx16f above, in clusters of at most 12
within 20 um, and builds nothing below them. A leaf driver that no cluster
takes is left on the H-tree net above, one buffer shallower than the rest;
such a driver joins the nearest cluster buffer's net of the same clock right
after the tree is built (``clock_leaf_join`` in ``flow/clock_leaves.tcl``).
Clock wires are estimated on M5
while the tree is built (the platform's default estimate is 51 ohm/um, M5 has
19) and routed on M4 to M7. A tree buffer that drives a leaf driver more than
30 um away gets a buffer per side for those sinks. The ``ring_clk`` tree is
small and built the same way.

Because every gate is a leaf driver, gated and free registers see the same
depth, and an enable register loses only its own gate's delay to the clock
gating check instead of the depth of a gated subtree. Both gate changes keep
the function, since clock gates are proved as enables.

Once the tree stands, the constraints are read again, so that the port budgets
count from the mean arrival at the registers, and timing is repaired with the
margins of the closing ECO (setup 10 ps, hold 8 ps, slew and capacitance 5%).
Global routing repairs again on its own parasitics.

Budget
------

The budget is for ``clk`` at SS with the late derate. The path from the pin to
a register is the trunk, four H-tree levels, a cluster buffer and a leaf
driver.

============================= ========================= =========================================
stage                         budget                    basis
============================= ========================= =========================================
trunk, pin to root buffer     120 ps                    about 160 um, repair buffers on M5
H-tree, four levels           190 ps                    BUFx12 or BUFx16f, 20 to 45 um segments
cluster buffer                45 ps                     BUFx12, 12 leaf drivers within 20 um
leaf driver                   25-60 ps                  ICG or buffer, 1 to 24 sinks within 25 um
insertion                     at most 480 ps
skew, all registers           at most 100 ps
skew, within a leaf group     at most 15 ps
macro clock pins              40 ps early to 20 ps late against the register mean
clock-pin slew                at most 60 ps             at TT, every pin
hold buffers                  at most 3,500             for the macro inputs and the ports
============================= ========================= =========================================

The macros are clocked a little early on purpose: their inputs need about
55 ps of hold, and their read paths gain what the input side loses.
``flow/clock_report.tcl`` reports insertion and skew of the registers, of each
gated group and of each macro clock pin, the clock-pin slew and the cells of
the tree and of the hold repair, at the slow and the typical corner, after the
tree, after global routing and on the final database.

On the third-pass netlist with this flow (run p4, placement estimates after the
tree) the registers' insertion at SS is 382 to 484 ps (mean 440, skew 102 ps),
the macro clock pins are 39 ps early to 14 ps late, one clock pin of 16,451
is over 60 ps at TT (114 ps, a gate clone that the builder drove from 70 um),
and hold repair adds 3,217 buffers. The earlier flow gave 581 to 772 ps (skew
191 ps) and 13,954 hold buffers on the same netlist. On the RTL with the
cut-sweep fix (run p5, global routing, placement estimates) the registers see
385 to 499 ps (mean 437, skew 114 ps), the macros 33 ps early to 21 ps late,
three clock pins are over 60 ps at TT (worst 68.8 ps, a gate clone), and the
two repairs add 3,732 hold buffers. The skew, the clock-pin slew and the hold
buffers are over their budget there. The latest groups are those whose leaf
drivers the builder reaches last (446 ps at the driver against 380 to 420 for
most) and that carry 15 to 16 sinks.

Those are placement estimates. On the release run's final database, timed
with its own extraction at SS, the registers see 295.5 to 368.9 ps (mean
326.9, skew 73.4 ps), the macro clock pins are 27.2 ps early to 16.3 ps late,
and the worst clock-pin slew at TT is 47.9 ps, so the tree meets its budget
there. The one miss is the hold repair, which adds 3,957 buffers in all
against the 3,500 allowed (``runs/release.rst``).

Run ``close``, with timing-driven placement and the chains in leaf order, moves
the other way (``runs/close-run.rst``): on its final database at SS the registers
see 257.7 to 363.6 ps (mean 324.5, skew 105.9 ps), the macro clock pins are
15.2 ps early to 13.2 ps late, the worst clock-pin slew at TT is 46.9 ps, and
the hold repairs add 1,909 buffers. The hold buffers meet the budget there and
the skew does not: it is 5.9 ps over. Its three earliest registers hung on two
leaf drivers that the builder had left on H-tree nets, one buffer above the
rest. With those drivers joined to the last level (run ``join``,
``runs/join-run.rst``) the registers see 291.9 to 362.4 ps (mean 323.6, skew
70.5 ps) on the final database at SS, the macro clock pins are 16.5 ps early
to 15.2 ps late, the worst clock-pin slew at TT is 46.2 ps, and the hold
repairs add 1,946 buffers: the whole budget is met.

Scan enable
-----------

``scan_en`` drives every scan flop's and every clock gate's test enable,
about 15,600 pins. The flow builds its tree by location right after the first
placement (``flow/scan_stitch.tcl``): BUFx4 leaves of at most 24 pins, BUFx8
branches of at most 12 leaves and BUFx12 trunks of at most 8 branches, each
group formed by halving across the longer side. The tree is kept as built
through global placement and then freed for the resizer, which buffers the
long upper nets. ``test_mode`` only reaches the two reset gates, so it needs
no tree. It needs a buffer at its port, though: on the timing-driven placement
of run ``close`` its wire reached the core reset gate at 320.13 ps against the
320 ps limit at SS, and the flow's ``repair_design`` leaves a net that case
analysis holds. The flow puts a BUFx4 at the pin before the tree
(``CLIC_PORT_BUFFERS`` in ``flow/config_tree.mk``, ``flow/pre_cts.tcl``); the
second ECO round (``flow/eco2.tcl``) still buffers any input port whose net
is over a limit on sign-off's extraction.

Size
====

At four layers we expect roughly 14k cells in the canceller lanes, 8k in the
interpolators, 7k in the estimator with its derotation, 6k in the regenerator
and allocation state, 3k in the store controls, 3k in the sequencer and
sideband, 2k in the ring node, and 7k of hold, clock and repair buffers:
about 50k. The first synthesis counts the real figure and sets ``NUM_LAYERS``;
the count and the choice are recorded in ``runs/``.

That count came out far higher (``runs/synth-layers.rst``): 137,986 cells at
two layers, 157,124 at three and 175,233 at four, the estimator and the
canceller lanes taking most of it. ``NUM_LAYERS`` is 2, the fewest the
requirements accept, and the frozen RTL synthesizes to 132,010 cells. That
is the corrected planned size; the sign-off limits keep their setting of
100,000 cells, whose ceiling of 1.5 times holds the design within about 13%
of it.

Floorplan
=========

.. image:: ../runs/route.png
   :alt: cells of the release run by unit, with the macros and pins and without the power grid

The die is a rectangle 1.6 times as tall as wide, sized for 53% starting
utilization: standard cells of the floorplanned netlist (scan flops included)
plus macros, over the core area. With *C* um² of cells and *M* um² of macros
the core area is (*C* + *M*) / 0.53 and its width is √(area / 1.6), before the
margin of 2.16 um for the power ring. The frozen RTL's netlist (18,578 um² of
cells, 11,222 um² of macros) gave a die of 190.94 × 305.64 um and a core of
186.62 × 301.32 um. That outline is frozen with the RTL, so the flow takes it
as fixed figures and reports the starting utilization of each new synthesis
instead.

* South band: all logic that runs every cycle. The exchange parser and
  regenerator sit at the west end behind the exchange pins, lane 0 in the
  middle behind its pins, lane 1 to the east. The delay line macro sits
  between the lanes, clear of the pin edge. The band is sized by area for a
  local density of at most about 60%.
* North band: the large macros, upright, pins facing shared channels. At the
  west, G0 over G1 (MY) face G2 (N) across a channel that holds the grid
  store's port registers. G1 stands 2 um (one halo) below G0, because G0's
  lowest pin is only 48 nm above its bottom edge. Further east, A0 (MY) faces A1 (N) and A2 (MY) faces
  A3 (N), each pair across a channel that holds its port registers and hold
  buffers. With fewer than four layers, the columns freed by the missing
  anchors take logic.
* Pins: the streams on the south edge, west to east, LSB first: exchange, lane
  0 in, lane 0 out, lane 1 in, lane 1 out (265 pins on about 170 um, one every
  0.64 um, well within the M5 track pitch). Clocks, resets, ring and test
  ports on the north edge.

Every path between a macro and the south band is registered at both ends. The
macros need about 55 ps of hold at their inputs, and the fractional delay
cells are off the list, so about 3,500 approved buffers are budgeted for hold
in the channels.

Power grid
==========

The grid has followpins on M1 and M2, a mesh of 2.0 um straps on M8 and M9
(9.6 um pitch for each rail, the layers' maximum width), and only the via
stacks and short straps needed to join them and to reach the macros' M4 pins.
In the core, a 0.12 um M5 strap under each M9 strap picks up the rails. Over
the macros, M5 straps of 0.216 um cross the M4 supply pins every 4.8 um, and
every 1.2 um over the delay line register file, whose 1.5 mW would otherwise
run along its 0.096 um pins. Signals use M1 to M7.

The via stacks from M5 to M8 are shaped by the deck. A stack has at most eight
rows of cuts, so that its M6 pad (0.61 um) stays within the 0.64 um that M6
allows across its direction. The macro stacks have two columns 0.12 um apart,
which gives a 0.152 um M7 pad, because three columns gave 0.192 um, an even
multiple of M7's minimum width (M7.W.3). The core stacks have one column.

The grid is fed by bumps: each rail on a 50 um pitch, the two rails offset by
half a pitch, each bump a set of points on the M9 straps under a 16 um pad.
``flow/bumps.tcl`` (``make bumps``) writes the points from the floorplan into
``signoff/clic.toml``. The static drop must stay within 2% of the supply on
each rail: 14 mV at the typical corner's 0.7 V. At about 30 mW of macro power
(4 × 5 + 3 × 3 + 1.5 mW) and a similar amount of logic power on about
0.06 mm², a 50 um bump pitch gives each bump about 3 mW. The drop is largest
where the power is densest and furthest from a bump: at the register file
(four times the block's mean power density) and along the north edge, 40 um
above the last row of VDD bumps. ``runs/power-grid.rst`` compares the grids
that were tried. Flat timing across a hierarchy does not apply, because
``clic`` is one flat level.

RTL freeze
==========

The RTL is frozen at commit ``80eb476``. From there on, a change under
``rtl/`` must name in its commit the report line, review finding or failing
test that asks for it. The first routed run (``base``) rests on the RTL of
commit ``8387420``, which the freeze changes in the output control's
``anchor_late`` event and in the estimator's and canceller's pipeline stages.
Seven changes have been made since, each for bench runs that failed on the
RTL before it. The first two were made for runs that failed on the frozen RTL.
Commit ``bff97d9`` fixes the anchor store for sweeps cut short by TLAST (run
``lanes``). Commit ``f344c4f`` mends four
defects: the core took a set from the ring node before the node's own reset
had acted (``make bench-random-start``), the output side took the next slot's
set when two slot boundaries came less than 55 cycles apart (run
``boundary``), a slot used estimates left from 16 slots earlier (run
``frame``), and the regenerator's bit buffer stalled mixes of 26 to 30 bits a
subcarrier at four layers (``make bench-layers4``). Commit ``303242f`` mends
two more, with new bench runs for each: after a pause of about 8 to 15 slots
the records sent before the traffic came back were stale, and after one of 16
slots the traffic could keep 8 ms old estimates (runs ``pause_records`` and
``pause_estimates``, with pauses of 5,000,000 and 8,000,000 cycles, ``make
bench-pause``), and a status clear on its way at a core reset was taken again
after the reset and cleared the events that followed it (run ``clear_reset``,
``make bench-clear-reset``). Commit ``f63de0b`` keeps the records that the
parser took before a pause, which the pause had emptied, so a record sent early
for the traffic after a pause is on time (runs ``early_records`` and
``early_records_long``, ``make bench-pause``). Commit ``5517957`` empties a
record whose symbol the lanes never carry, so that it no longer holds a grid
slot through a long silence and meets the symbol with its tag 16 slots later
(runs ``skipped_symbol`` and ``skipped_slot``, ``make bench-pause`` and ``make
bench-layers4``). Commit ``ec7dadb`` judges the records through a pause against
the input's position (Grid slots), so that records queued for an SBFD slot that
the lanes skip no longer keep the records of the traffic after the pause off
the grid slots (runs ``skipped_queue3`` and ``skipped_queue6``, ``make
bench-pause`` and ``make bench-layers4``). Commits ``4512e5c`` and ``adabc71``
judge them against that position in running traffic too, so that the records
of a slot that the lanes skip give way without a pause (run
``skipped_running``, ``make bench-pause`` and ``make bench-layers4``), and
step the position 14 symbols in exactly 500,000 cycles (``make
parser-position``).
