=====================
CLIC interfaces
=====================

All stream ports are AXI4-Stream on ``clk``. A beat is transferred in a cycle
where TVALID and TREADY are both high at the rising edge. The cancelled lanes
have no TREADY, because the equalizer accepts every beat.

Ports
=====

================== ===== ======= ========== ==============================================
port               dir   width   clock      use
================== ===== ======= ========== ==============================================
clk                in    1                  core clock, 1.0 GHz
rst_n              in    1       async      core reset, active low
xch_tvalid         in    1       clk        exchange stream
xch_tready         out   1       clk
xch_tdata          in    64      clk        record beat
xch_tlast          in    1       clk        last beat of a record
rx0_tvalid         in    1       clk        received lane 0
rx0_tready         out   1       clk
rx0_tdata          in    32      clk        {Q[15:0], I[15:0]}
rx0_tuser          in    13      clk        {symbol tag[7:0], antenna[4:0]}
rx0_tlast          in    1       clk        subcarrier 1,535
cx0_tvalid         out   1       clk        cancelled lane 0
cx0_tdata          out   32      clk        {Q[15:0], I[15:0]}
cx0_tuser          out   17      clk        {flags[3:0], symbol tag[7:0], antenna[4:0]}
cx0_tlast          out   1       clk
rx1_*, cx1_*                                lane 1, as lane 0
ring_clk           in    1                  register ring clock, 100 MHz
ring_rst_n         in    1       async      ring reset, active low
ring_in_valid      in    1       ring_clk
ring_in_data       in    16      ring_clk
ring_out_valid     out   1       ring_clk
ring_out_data      out   16      ring_clk
scan_en            in    1       static     scan shift enable
test_mode          in    1       static     test mode
scan_in            in    8       clk        chains 0 to 6 on clk, chain 7 on ring_clk
scan_out           out   8       clk        chain outputs (the RTL ties them low)
================== ===== ======= ========== ==============================================

The symbol tag is {slot count[3:0], symbol[3:0]}. The slot count is
free-running modulo 16. It orders the records, marks the slot boundaries where
a new register set applies, and ties the estimates to the slot whose DMRS
symbol produced them. The DMRS sequence takes the slot number through each
run's ``c_init``.

Received lanes
==============

Both lanes must carry beats in the same cycles, with the same tag, the same
subcarrier and TLAST on subcarrier 1,535. TUSER must be constant within a
sweep. ``rx0_tready`` and ``rx1_tready`` are the same signal, low during a core
reset and for at most four cycles after it, and high otherwise.

Gaps are allowed anywhere, but a gap of 2\ :sup:`20` − 1 cycles (1.05 ms at
1.0 GHz) or more is a pause and ends the slot (``doc/plan.rst``, Grid slots),
so the gaps inside a slot must be shorter. A slot is 14 symbols of 35.7 us, so
in practice every gap inside one is below 0.5 ms. The traffic after a pause
starts a new slot, with a slot boundary at its first beat and no estimates
until an on-time DMRS symbol of that slot.

The slot count runs on through gaps and pauses alike, and the traffic must keep
to it: with *n* the number of symbols from the tag of a symbol to the tag of
the next symbol on the lanes (14 a slot, modulo 16 slots), the next symbol's
first beat must come between *n* − 3 and *n* + 2 symbol times after the first
beat of the symbol before it, whether a gap shorter than a pause or a pause
lies between them, a symbol time being 500,000 / 14 cycles (a slot of 0.5 ms at
1.0 GHz). The parser steps the input's position by that clock from the first
beat of each symbol, any *k* steps within one cycle of *k* symbol times and any
14 in exactly 500,000 cycles, and empties every record whose tag the position
has passed (``doc/plan.rst``, Grid slots), so a symbol that comes more than two
symbols after its time is late, and traffic that comes back with another slot
count finds its records stale until its tags pass the position again. The
position counts ``clk`` cycles, so an offset of ``clk`` from the traffic's
timing moves it by that share of the gap: at 100 ppm the two symbols of margin
last through a pause of about 0.7 s, and with ``clk`` at exactly 1.0 GHz and
the traffic on NR timing through a pause of any length. After a longer pause at
an offset the first symbols may find their records stale and be late; the first
symbol that starts ends the pause, and the records of the symbols after it are
judged against it as usual.

Sweeps cut short
----------------

A TLAST before subcarrier 1,535 cuts the sweep short. The TLAST beat is a lane
error, so it leaves uncancelled with ``lane_error`` and sets the ``lane_error``
status bit, and the next beat in which both lanes are at subcarrier 0 starts a
clean sweep. The beats ahead of the TLAST were accepted before the cut could be
seen, so they are processed as in a whole sweep. The sweeps that follow are
processed as if the cut sweep had been whole, and a DMRS sweep that follows
gives the same anchors and estimates as it would after a whole sweep.

In the bundle where a DMRS sweep is cut, the bundle's second anchor never
comes, so the REs ahead of the TLAST pass uncancelled with ``no_estimate`` and
set ``anchor_late``. A TLAST on the bundle's last subcarrier (48\ *b* + 47)
still delivers that anchor, as absent. Without a gap in the bundle it comes in
time, and the REs ahead use the first anchor alone.

In the bundle where a data sweep is cut, the anchor fetch can fail. Let A(*k*)
be the cycle in which subcarrier *k* of the cut sweep is accepted on lane 0, and
*b* the bundle of its TLAST. The anchors of bundle *b* are read from the anchor
store from A(48\ *b*) + 55 and loaded into the interpolators in
A(48\ *b*) + 61, through staging registers that the anchor bus also writes.
When a later sweep needs those registers or the store's port before the load,
the later sweep is served and bundle *b* of the cut sweep is not. A'(*k*)
counts the later sweep in the same way.

=================================================== ===================================
later sweep                                         effect on the fetch of bundle *b*
=================================================== ===================================
a sweep of an on-time DMRS symbol with              its anchor 0, delivered in
A'(23) ≤ A(48\ *b*) + 46                            A'(23) + 14, fails the fetch
a sweep of an on-time data symbol with              its first anchor fetch replaces
A'(0) ≤ A(48\ *b*) + 5, whose subcarrier 0 is not   the fetch of bundle *b*
a lane error
=================================================== ===================================

The REs of bundle *b* ahead of the TLAST then pass uncancelled with
``no_estimate``. They set the ``no_estimate`` status bit, and never
``anchor_late``, which belongs to bundles of the DMRS symbol. Without gaps this
happens when the cut sweep holds at most 23 subcarriers of bundle *b* and a DMRS
sweep follows, or at most 5 and a data sweep follows. For example, a data sweep
of 66 beats (TLAST on subcarrier 65) followed at once by the next slot's DMRS
sweep leaves subcarriers 0 to 47 cancelled, 48 to 64 with ``no_estimate`` and
65 with ``lane_error``, and the DMRS sweep is cancelled as usual. After 72 beats,
subcarriers 48 to 70 are cancelled too.

Cancelled lanes
===============

Each accepted beat leaves on its lane exactly 71 cycles after it was accepted,
with its TLAST and TUSER, and the flags below in ``cxN_tuser[16:13]``. Nothing
else is ever valid on a cancelled lane. During a core reset TVALID is low.

===== ================ ============================================================
bit   flag             set when
===== ================ ============================================================
13    ``bypass``       the RE left uncancelled, for any of the reasons below or
                       because cancellation is disabled (``control.enable`` = 0)
14    ``late``         the symbol's exchange record was late, missing, stale,
                       dropped, or emptied unused behind the input's position
                       in a pause
15    ``no_estimate``  the slot has no estimates, the antenna was not validly swept
                       in the slot's DMRS symbol, an active layer of the RE has no
                       usable anchor, in the DMRS symbol the bundle's anchors
                       were not delivered in time, or in a sweep cut short the
                       bundle's anchor fetch failed (Received lanes)
16    ``lane_error``   the beat lies between a lane error and the next sweep that
                       both lanes start together
===== ================ ============================================================

``late`` and ``lane_error`` are independent of each other. ``no_estimate`` is
judged only on beats without either of them and with cancellation enabled. An
RE that no layer occupies is cancelled by zero: it leaves with its received
value and no flag, even in a slot without estimates. A layer occupies an RE,
and is active there, where ``doc/plan.rst`` (Scaled symbols) gives it a
non-zero scaled symbol. A port on the other CDM group's DMRS RE with ``nd2``
set occupies nothing and needs no anchor there.

Exchange record
===============

One record per symbol, a header beat, one beat per run, and the coded bits.
Reserved fields must be zero and are not checked.

Header beat
-----------

======= ============= =====================================================
bits    field         meaning
======= ============= =====================================================
7:0     ``tag``       symbol tag of the symbol the record belongs to
8       ``dmrs``      this is the slot's DMRS symbol
13:9    ``runs``      number of runs, 0 to 16
22:14   ``start_crb`` CRB of the subband's first PRB, counted from CRB 0
31:23                 reserved
47:32   ``beats``     beats of the whole record, header included
63:48                 reserved
======= ============= =====================================================

Run beat
--------

======= ============= =====================================================
bits    field         meaning
======= ============= =====================================================
6:0     ``first``     first PRB of the run
13:7    ``last``      last PRB of the run, inclusive
17:14   ``ports``     bit *l* set when DMRS port 1000 + *l* (layer *l*) is in
                      the run
25:18   ``mod``       modulation of port *l* in bits [19+2l:18+2l]: 0 QPSK,
                      1 16QAM, 2 64QAM, 3 256QAM
26      ``nd2``       two DMRS CDM groups without data (else one)
57:27   ``c_init``    DMRS scrambling initialization of the run
63:58                 reserved
======= ============= =====================================================

Runs must be sorted and must not overlap: first ≤ last ≤ 127 and each run's
first is greater than the previous run's last. Ports of layers at or above
``NUM_LAYERS`` are ignored and carry no coded bits in the record (the sender
leaves them out).

Coded bits
----------

The coded bits follow the runs, packed LSB first into consecutive beats, the
last beat padded with zeros. They are taken in the order the grid is built:
subcarrier by subcarrier from 0 to 1,535, and within a subcarrier layer by
layer from 0, one QAM symbol (2, 4, 6 or 8 bits, *b0* first) for each layer
that carries data at that RE. A layer carries data at an RE of its run except
on DMRS REs of the DMRS symbol (its own group's, and the other group's when
``nd2`` is set).

Checks
------

A record is dropped, and its symbol is late, when:

* TLAST comes on a beat other than the header's ``beats``, or ``beats`` passes
  without TLAST (the parser then discards up to and including the next TLAST);
* ``runs`` is over 16, or the runs are not sorted or overlap;
* the number of coded-bit beats differs from the number the allocation needs.

Every dropped record sets the ``record_error`` status bit. A record whose tag
is not after the input's current symbol, or not after the input's position
(``doc/plan.rst``, Grid slots), is read and discarded without further
checks, and sets ``stale_record`` alone, never ``record_error``. The parser
holds ``xch_tready`` low while it waits for an empty grid slot and while the
regenerator's bit buffer is full, and high otherwise, except in reset.

Timing of a record
------------------

A symbol is on time when its record has been completely written to a grid slot
before the symbol's first beat is accepted. With no gaps on the stream, a
record takes a time *T* of 1,546 cycles plus one per run to regenerate. Each
run of a DMRS symbol adds 66 + ⌈(``start_crb`` + first PRB) / 2⌉ cycles to
advance its Gold sequence, less 12 for each empty PRB between the run and the
previous run (from PRB 0 for the first run), and never less than 0. With the
header accepted in cycle *H*, a first beat accepted in cycle *H* + *T* − 1 or
later is on time. A full 770-beat record takes 1,547 cycles. A record may
arrive as soon as a slot is empty, which is at the latest about 70 cycles after
the previous symbol's first beat. Its header must be offered less than
3,750,000 cycles (7.5 slots at 1.0 GHz) before its symbol's first beat: tags
order records only up to eight slots apart, and the input's position, against
which a record is judged, runs two symbols behind the slot count while the
traffic may come up to three symbols early (Received lanes). A record whose
symbol the lanes skip is emptied when the position passes its tag, in a gap
shorter than a pause as through a pause (``doc/plan.rst``, Grid slots).

Register ring
=============

The ring is a daisy chain of nodes on ``ring_clk``. Each node forwards every
frame two ``ring_clk`` cycles after it arrives. A frame is two consecutive
words with ``ring_in_valid`` high on both.

========= ======= =========================================================
word      bits    field
========= ======= =========================================================
header    15      1 for a write, 0 for a read
header    14:8    hop count
header    7:0     register address
data      15:0    write data, or read data on the way back
========= ======= =========================================================

A node that receives a hop count of 0 executes the frame and forwards it with
the hop count set to 127, with the write data unchanged or the read data in
place. A node forwards a frame with hop count 127 unchanged and any other
frame with the hop count less one. A frame that starts while the node is in
reset is not forwarded. ``ring_in_valid`` high for one word only is a framing
error, and the node drops the word. A burst of more than two words leaves as
its header alone, because the header is forwarded before the third word
arrives. The node drops the rest of the burst and waits for ``ring_in_valid``
to be low for one cycle, and the next node drops the lone header as a framing
error.

Registers
---------

======= ================== ====== ======== ========================================
addr    name               access reset    meaning
======= ================== ====== ======== ========================================
0x00    ``id``             RO     0xC11C   block identifier
0x01    ``control``        RW     0x0001   bit 0 ``enable``: cancel; 0 passes every
                                           RE uncancelled with ``bypass``
0x02    ``theta``          RW     0x0000   phase step θ per subcarrier, in units of
                                           2π/65536
0x03    ``gate_threshold`` RW     0x0DD1   gate factor *T* in units of 1/256
0x04    ``commit``         WO     0        any write commits the shadow set
0x05    ``status``         W1C    0        sticky status, below
0x06    ``commit_status``  RO     0        bit 0: a transfer to the core is open or
                                           pending
0x07    ``active_theta``   RO     0        θ in use at the core's input side
======= ================== ====== ======== ========================================

Reads of ``commit`` and of undefined addresses return 0, and writes to
undefined addresses are ignored. RW registers are shadows: a read returns the
last value written.

Status bits: 0 ``lane_error``, 1 ``late_symbol``, 2 ``record_error``, 3
``stale_record``, 4 ``anchor_late`` (a DMRS bundle whose anchors came too
late), 5 ``no_estimate`` (an RE passed for lack of an estimate). Only an RE of
the DMRS symbol sets ``anchor_late``, when it passes with ``no_estimate`` because
its bundle's anchors came too late. An RE of a later symbol that has no estimate
sets ``no_estimate`` alone. The core sets a bit on each event and sends its
status set to the ring node whenever the core-to-ring handshake is idle. A
status transfer starts every 6 ``ring_clk`` cycles and reaches the ring's copy
within 4, so the copy lags the core by less than 10 ``ring_clk`` cycles.

Commit and clear
----------------

A write to ``commit`` copies the shadow registers into the committed set. The
node sends the committed set to the core from a holding copy taken when the
transfer starts, so the data stays stable while the core captures it. A
commit that arrives while a transfer is open is remembered, and the latest
committed set is sent when that transfer ends: the last commit wins. The core
applies the set at the next slot boundary (``doc/plan.rst``, Configuration).

A write of ones to ``status`` sends a clear mask to the core in the same
transfer scheme, merged with any clear still pending. The clear acts in the
core as soon as it arrives. An event in the same core cycle as the clear wins,
so the bit stays set. The ring's copy of ``status`` shows the cleared bit only
after the next status transfer.

Outside resets, and counted from the ``ring_clk`` edge that samples the data
word of a commit or of a write to ``status``, the set is pending in the core,
or the clear has acted, within 3 ``ring_clk`` cycles when no transfer is open.
A transfer that has just started holds the new one back until 6 cycles after
its own start, so the longest time is 8 ``ring_clk`` cycles, and the ring's
copy of ``status`` shows the clear at most 18 ``ring_clk`` cycles after the
data word.

A commit or a clear on its way to the core when a core reset comes acts before
the reset or not at all, never after it. A clear lost this way does no harm,
because the reset clears the status anyway. After a core reset the core's
status word asks for the committed set (its need-set bit), and the node sends
it as if committed again, so the committed set reaches the core after the
reset either way. In the same way a status word on its way to the ring node
when a ring reset comes is taken before the reset or not at all, and the next
status transfer follows.

Meeting points
==============

============================================ =====================================
requests that meet                           outcome
============================================ =====================================
grid SRAM: two readers in one cycle          the reader not served last goes
                                             first, the other one cycle later;
                                             both still deliver on time
grid SRAM: both readers retry one word       one read serves both
grid SRAM: reader and regenerator write      the read goes first, the write
                                             waits in a two-word queue
anchor SRAM: estimator write and canceller   the order is free: in legal traffic
read                                         they never meet on one address
anchor fetch of a data bundle and an anchor  the anchor or the later fetch is
or a later fetch before its load (only       served, and the fetched bundle of
behind a sweep cut short)                    the cut sweep passes with
                                             ``no_estimate``
late record against its symbol's first beat  the symbol is late if the record's
                                             last grid word was not written by
                                             the cycle before; the record then
                                             completes and its slot is emptied
record waiting for a slot against its        the record is stale, read and
symbol's first beat                          discarded, ``stale_record`` set; the
                                             symbol is late
record waiting for a slot falling behind     the record is read and discarded,
the input's position in a pause against a    ``stale_record`` set
slot emptying
ready record falling behind the input's      the symbol takes the record and is
position against its symbol's first beat     on time
ring commit during an open transfer          remembered; the latest committed set
                                             is sent when the transfer ends
status clear and a new event in one cycle    the event wins
configuration arrival and slot boundary in   the set applies at the next slot
one cycle                                    boundary
============================================ =====================================
