=====================================
Cone proofs at the rtl check's misses
=====================================

Sign-off's ``rtl`` check compares every next state of the RTL with the
netlist's, with the registers of both sides paired by name. On the release
run's final netlist it leaves 14 next states open, all in the two estimator
lanes (``u_estimator.g_lane[0|1].u_lane``): ``energy_b6[34]``,
``energy_b6[35]``, ``u_gate.residual_positive_t5`` and
``u_gate.scaled_t1[0..3][19]`` of each lane. Each of them reads pipeline
registers without reset that synthesis replaced by a constant, so the check
sees a free register on the RTL side and a constant in the netlist.

``make rtl-cone-proofs`` proves these next states itself, on the synthesized
netlist. It stands in for the part of the check that the tool cannot decide
and is not an equivalence check of the block. The points are listed in
``scripts/rtl_cone_points.txt`` and the proofs are run by
``scripts/rtl_cone_proofs.py``.

How the proofs are built
========================

The RTL is read as synthesis reads it. The script asks ORFS for the file list,
the defines and the Liberty files of the flow (``make print-VERILOG_FILES``
and so on), reads the RTL through ``read_slang`` with the flow's options, maps
flop arrays word by word as ``flow/synth.tcl`` does and flattens the design.
The netlist is read with the cell functions of the same Liberty files. Clock
gates have no function that yosys can read and stay black boxes, which is
harmless because no data cone passes through them.

For each point, yosys selects the cone of the register's next state back to
register outputs and input ports, on both sides, and the rest is deleted. A
register output becomes a free input named after the register. A netlist flop
takes its instance name with yosys's type suffix dropped
(``u_estimator.g_lane[0].u_lane.energy_b6[34]$_DFF_P_`` pairs with the RTL's
``energy_b6[34]``). Note that the DFFHQN flops store the complement of D, so
the script reads each flop cell's polarity from its Liberty model before it
names the state. The two cones then go into ``miter -equiv``, and ``sat
-prove trigger 0`` must find no counterexample within 300 s. A time-out, a
missing flop or a stop of yosys counts as a failure, and the script exits
non-zero. ``scan_en`` and ``test_mode`` are tied low where a cone reaches
them, which none does on the synthesized netlist.

Registers without a flop
========================

A register of the RTL with no flop of its name in the netlist would be a free
input of the RTL side only, and the proof would fail on it. In the cones of
the 14 points there are four kinds of them:

============ ========= ===================================== ======================================
kind         registers handling                              proof
============ ========= ===================================== ======================================
constant 1   18        tied to 1 on the RTL side, listed in  RTL next state is 1 for every input
                       the points file                       and register state, and the netlist
                                                             has no flop for it
constant 0   122       found by the script, tied to 0        the same proof, for each register
merged       8         named after the kept flop, listed     pairs proved equal by induction
never read   50        left free, listed as unpaired         the points pass with them free
============ ========= ===================================== ======================================

The report of run p5 named nine constant registers spread over both lanes.
Each lane has all nine: ``energy_partial_b5[34..35]``,
``u_gate.excess_partial_t4[0,80,81]`` and
``u_gate.scaled_partial_c2[37,113,189,265]``, where 37 is the top bit of the
sum row of each of the four scalings. The constant-0 registers, 61 in each
lane, are the top bits of the carry-save rows and the low bits of their carry
rows. The script finds them itself: every register of a point's cone that has
no flop is tried for a constant next state, and those proved constant are tied
to it.

Both lanes take the same ``finish_present`` flags, so synthesis merged the two
lanes' ``u_gate.present_c2``, ``present_t1``, ``present_t2`` and
``present_t3`` pairwise into one flop each, which carries one lane's name (in
the synthesized netlist of the RTL of ``adabc71``, lane 1's for all four), and
the other lane's ``residual_positive_t5`` reads that flop in the netlist. The
points file lists the eight pairs. Each pair's next states are proved equal
with the pairs before it identified, and ``present_c2`` reads only the
estimator's flags, so the pairs agree from the fourth clock edge on. The
constants hold from the first edge. All 14 proofs therefore say that the next
states agree once four clock edges have passed since power-up, before which
the unreset pipeline holds no defined data anyway.

The registers that are never read are the low six bits of each scaling's sum
row (``u_gate.scaled_partial_c2[0..5]``, ``[76..81]``, ``[152..157]`` and
``[228..233]``, whose carry bits are constant 0 so that no carry leaves them)
and ``u_gate.excess_partial_t4[1]``. Synthesis removed them, and the proofs
pass with them as free inputs of the RTL side, which shows that they do not
reach the points.

Run on the synthesized netlist
==============================

``make rtl-cone-proofs`` ran on the synthesized netlist of ``53d7a1b``
(132,112 cells, built by ``make flow-synth`` in a fresh clone), with four
proofs at a time. The two extractions run side by side and took 148 s, every
proof took under half a second, and the whole run took 169 s on the shared
machine. The largest process peaked at about 1.1 GB of memory in a direct run
of the script.

================================= =========== =============== =============== ======
next state                        RTL cone    netlist cone,   netlist cone,   result
                                  (cells)     lane 0 (cells)  lane 1 (cells)
================================= =========== =============== =============== ======
``energy_b6[34]``                 18          181             142             pass
``energy_b6[35]``                 18          182             145             pass
``u_gate.residual_positive_t5``   3           74              73              pass
``u_gate.scaled_t1[0][19]``       34          83              87              pass
``u_gate.scaled_t1[1][19]``       40          86              73              pass
``u_gate.scaled_t1[2][19]``       40          69              78              pass
``u_gate.scaled_t1[3][19]``       39          78              74              pass
================================= =========== =============== =============== ======

The 18 constant registers and the eight merged pairs pass as well. The RTL
cells are yosys's word-level cells, and the netlist cells are standard cells.
The scalings' RTL cones hold the adders of all four words, so each of them
meets 24 of the registers that are never read. From the log:

::

    PASS u_estimator.g_lane[1].u_lane.u_gate.residual_positive_t5: next state; cone RTL 3 cells, netlist 73 cells, 1 unpaired; 0.1 s
    PASS u_estimator.g_lane[1].u_lane.u_gate.present_c2[0]: same next state as u_estimator.g_lane[0].u_lane.u_gate.present_c2[0]; cones RTL 4 and 4 cells; 0.0 s
    the ties and merged pairs hold once 4 clock edges have passed
    tied low in the cones: none (scan_en, test_mode not met)
    registers without a flop whose RTL next state is constant, tied on the RTL side: 122 at 0, 0 at 1
    UNPAIRED registers in the miters, free inputs of one side only (50):
    rtl cone proofs: 40 of 40 passed, 0 failed, 169 s

Seen to fail
============

``make rtl-cone-proofs-bad`` runs the same proofs on a copy of the netlist in
which the script ties the second input of one gate in the cone of lane 0's
``energy_b6[34]`` to its first input. The target passes only when the script
fails with a failed proof of that point, and not when it stops early:

::

    broken netlist .../rtl_cone_proofs/bad/broken_netlist.v: XNOR2x2_ASAP7_75t_SL _133890_: .B(_072038_) -> .B(_072033_)
    FAIL u_estimator.g_lane[0].u_lane.energy_b6[34]: next state; cone RTL 18 cells, netlist 178 cells; 0.1 s; counterexample in .../bad/proofs/point18.log
    rtl cone proofs: 39 of 40 passed, 1 failed, 167 s
    rtl-cone-proofs-bad: failed as it should

What is not covered
===================

* The proofs are on the synthesized netlist. The final netlist's function
  rests on sign-off's ``equiv`` check between the synthesized and the final
  netlist, which passed on the release run (6 of 6 items).
* The script takes another netlist of the same RTL with ``--netlist`` (or
  ``make rtl-cone-proofs CONE_NETLIST=...``), but it has not run on a final
  netlist of the flow, since none was built for this record. Scan flops and
  escaped names were tried on a copy of the synthesized netlist in which a
  throwaway script (not in the repository) swapped all 15,505 flops to
  SDFHx1 on a chain, with SE on a buffer of ``scan_en`` and the brackets of
  the instance names escaped (``g_lane\[0\]``). All 40 points passed there,
  with ``scan_en`` tied low in the cones and one more cell in each netlist
  cone.
* Only the listed points are proved. Every other next state is left to
  sign-off's check.
* The first four clock edges after power-up are not covered, as above.

The check's own setting for moved registers
===========================================

The check's note on the clean run (``runs/clean-run.rst``) names two ways out
for unpaired registers: keep their names through synthesis, or list them in
``[[retimed]]``, which leaves what they feed to the check's random runs. The
second was tried on that run's final netlist, with the 18 constant-1
registers of ``scripts/rtl_cone_points.txt`` listed, through a copy of
``signoff/clic.toml`` (``signoff run ... --only rtl``, 16 minutes)::

    ERROR rtl          0 of 1 items passed, 943 s
            error run: nothing behind [[retimed]] changed in the random cycles
            (u_estimator.g_lane[0].u_lane.energy_b6[34], ... and 11 more)

The random runs must move the registers that a listed register feeds, and a
register fed by a constant never moves. So the setting cannot serve these
points, and the ``tool:`` row stays. Keeping the 18 registers through
synthesis would give the check its pairs, at the cost of 18 flops that hold
a constant from the first clock edge on. That needs a new synthesis and a
full run, and has not been tried.

The constant registers kept through synthesis
=============================================

``flow/synth.tcl`` now keeps the registers listed as ``constant`` in
``scripts/rtl_cone_points.txt`` as flops under their RTL names, so that the
check finds a partner for them. A ``keep`` attribute does not do it in yosys
0.69: opt_dff replaces a flop whose D is constant with or without the
attribute (tried on a two-lane test design). The script therefore flattens the
design right after the flop arrays are mapped, as ``synth -flatten`` would,
splits the listed words into bits and names each listed flop as the flow names
its neighbours (``u_estimator.g_lane[0].u_lane.energy_partial_b5[34]$_DFF_P_``
beside ``...energy_partial_b5[33]$_DFF_P_``). Each of these flops then becomes
a black box ``clic_kept_flop`` with the flop's ports ``C``, ``D`` and ``Q``.
Neither opt_dff nor opt_merge touches a black box, so its readers do not see
the constant and the flops do not merge with each other. After clock gating
the black boxes go back to ``$_DFF_P_`` and dfflibmap maps them with the rest,
to ``DFFHQNx1_ASAP7_75t_L`` like every other flop, with D on the tie-high
cell. The floorplan swaps them to ``SDFHx1`` and the placement stitches them
like their neighbours. A listed name without its flop stops synthesis, and so
does a ``constant`` line that cannot be read. Both stops were seen on bad
points files in a throwaway run of the same lines (not in the repository).

Two of the 18 registers leave synthesis anyway. ``u_gate.excess_partial_t4[0]``
of each lane is read only through the carry out of bit 0 of ``excess``, whose
other operand ``excess_partial_t4[41]`` is a constant-0 register. Synthesis
removes that carry, and the black box goes with it, so the netlist keeps 16
flops. The synthesis log lists the two.

Adding cells early also changes which flop yosys keeps when it merges
identical registers, since the merge keeps whichever flop comes first. The
flop count of every group is the same, but 88 flops now carry the name of
another member of their group: lane 1's ``present_c2``, ``present_t1``,
``present_t2`` and ``present_t4`` instead of lane 0's (``present_t3`` and
``present_t5`` keep lane 0's names), ``anchor_words1[37]`` instead of
``anchor_words0[37]``, the address, access and write registers of layer 0's
anchor SRAM instead of layer 1's, seven bits of ``entry_index[0..1]`` instead
of ``entry_index[2..3]``, three bits of ``user0_pipe`` instead of
``user1_pipe`` and 28 bits of each lane's ``u_gate.margin_partial_t5``. The
``same`` lines of the points file follow the new names.

Synthesis
=========

``make flow-synth`` with four threads on this change (yosys 693 s, 1.26 GB
peak), compared with the release build's synthesized netlist. A second run
gave the same netlist, byte for byte.

======================================= ================ ================
figure                                  release build    this change
======================================= ================ ================
standard-cell instances                 132,112          132,010
without buffers and ties                124,806          124,738
buffers                                 7,304            7,270
ties                                    2                2
flops (``DFFHQNx1_ASAP7_75t_L``)        15,505           15,521
SLVT share                              23.0%            22.0%
cell list check                         PASS             PASS
======================================= ================ ================

The 16 kept flops are the only change in the flop count, and the 114 clock
gates are the same. ABC maps the logic afresh, though: 108 cell types change
their count, by 2,939 instances up and 3,041 down, mostly threshold-voltage
flavours and sizes of XOR, XNOR and buffers, for 102 cells fewer in all.

Cone proofs
===========

``make rtl-cone-proofs CONE_NETLIST=...`` on this netlist passes all 40
points in 341 s. A constant register that has its flop now gets two proofs,
one of its RTL next state and one of the netlist flop's D. The netlist cone is
the tie cell alone. The two registers without a flop are proved on the RTL
side as before:

::

    PASS u_estimator.g_lane[0].u_lane.energy_partial_b5[34]: constant 1; cone RTL 471 cells, netlist 1 cells; 0.7 s
    PASS u_estimator.g_lane[0].u_lane.u_gate.excess_partial_t4[0]: constant 1; cone RTL 79 cells, netlist has no flop; 0.2 s
    PASS u_estimator.g_lane[1].u_lane.u_gate.residual_positive_t5: next state; cone RTL 3 cells, netlist 75 cells, 1 unpaired; 0.1 s
    PASS u_estimator.g_lane[0].u_lane.u_gate.present_t1[0]: same next state as u_estimator.g_lane[1].u_lane.u_gate.present_t1[0]; cones RTL 0 and 0 cells; 0.1 s
    rtl cone proofs: 40 of 40 passed, 0 failed, 341 s

With the points file as it was, the same netlist failed 6 of 40: the
``same`` points of ``present_t1``, ``present_t2`` and ``present_t3``, each
with a counterexample, because lane 0's ``present_c2``, ``present_t1`` and
``present_t2`` were no longer flops. Only the direction of the six ``same``
lines of those three registers changed. The proofs and their ties are as
before.

Placement
=========

``make flow-place`` with four threads: 15,521 flops swapped to ``SDFH``, the
eight chains hold 15,519 of them (the two reset synchronizer stages stay off),
and the placement check reports 6 macros and 0 findings. The placed netlist
holds 133,787 standard cells with 296 ties, against 133,873 and 280 in the
release build's placement, because the floorplan gives every tied pin its own
tie cell, 16 of them to the new flops.

Sign-off's rtl check on the placed database
===========================================

The check ran on a scratch copy of ``signoff/clic.toml`` (not in the
repository) whose ``files.synth`` is this netlist and whose ``files.odb`` is
``3_3_place_gp.odb`` of the same build, the database in which the chains are
stitched and where ``make flow-place`` ends. ``signoff run <copy> --only rtl
-j 2`` took 622 s, with the check's own processes at about 4.1 GB at most:

::

    PASS  rtl          7 of 7 items passed, 622 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 20 of 48936 compare points rest on 20000 random cycles (u_estimator.g_lane[0].u_lane.energy_partial_b5[106], u_estimator.g_lane[0].u_lane.energy_partial_b5[41], u_estimator.g_lane[0].u_lane.energy_partial_b5[99] and 17 more)

========== ============================================= =============================================
item       release and clean runs (final netlists)       this change (placed database)
========== ============================================= =============================================
ports      pass                                          pass, the same port bits as the RTL
outputs    pass                                          pass, 122 of 122 proved equal
registers  open, 14 of 16,433 next states differ         pass, 16,429 of 16,449 proved equal
clocks     pass                                          pass, 15,849 of 15,849 proved equal
resets     pass                                          pass, 15,849 of 15,849 proved equal
macros     pass                                          pass, 667 of 667 inputs proved equal
random     (not listed)                                  pass, 0 differences in 64 runs of 20,000 cycles
========== ============================================= =============================================

The 14 next states of the earlier runs are now proved. The 20 points that the
check leaves to its random runs are ``energy_partial_b5[41]``, ``[99]`` and
``[106]`` and ``u_gate.square_partial_t2[41]``, ``[100]``, ``[107]``,
``[149]``, ``[208]`` and ``[215]`` of both lanes, ``u_rotator.sine_q[14]`` of
the estimator and ``entry_index[0][0]`` of the anchor store. The check's
``points.txt`` lists 240 registers as only in the RTL, against 260 before,
``u_gate.excess_partial_t4[1]`` of both lanes among them. Two earlier starts
of the same check were stopped after about three minutes, when the machine's
memory in use passed 41 GB during another flow's detailed route.

Synthesis of the RTL of ``adabc71``
===================================

The parser's change of ``4512e5c`` and ``adabc71`` gives a synthesized netlist
of 132,084 standard cells (SLVT 13.6%) in which the merged ``present_c2``
flops carry lane 1's names, as ``present_t1`` to ``present_t3`` already did.
With the points file as it is, ``make rtl-cone-proofs`` failed 2 of 40 on it,
the ``same`` points of ``present_t1[0]`` and ``[1]``, each with a
counterexample, because lane 0's ``present_c2``, the listed holder, was no
longer a flop.

The points file is an input of synthesis (``flow/synth.tcl`` keeps its
``constant`` registers), so a change to it would synthesize and lay out the
block again. ``scripts/rtl_cone_proofs.py`` therefore orients each ``same``
pair itself: where the listed holder has no flop and the other register has
one, it turns the pair and prints ``same pair turned``; any other pair stays
as listed and fails without its flop, as before. On the netlist of
``adabc71`` it turned the two ``present_c2`` pairs and passed 40 of 40 in
416 s; the proofs, ties and settling (four clock edges) are as before. The
comment of the points file still describes the naming of the earlier netlists.

What was not checked
====================

* The check ran on the globally placed database only. No layout with this
  change has been routed, so the final netlist, the ``equiv`` check and the
  ``clic:rtl`` row of ``signoff/pending`` are not brought up to date.
* The 20 points above rest on random cycles, not on a proof.
* The other name changes of merged flops were read from the flop lists of the
  two netlists, not proved bit by bit. The ``same`` proofs cover only the
  present flags.
* The placement's timing is not compared with the release build, whose flow
  scripts may differ from this build's.
