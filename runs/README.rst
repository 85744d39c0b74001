======
Runs
======

Each row is one run of the flow or of ``signoff``. Records of the runs that
decided something are beside this file.

=============== ========== ============== ========= ========= ======= ========== ===== ============== ===================
run             commit     stage reached  WNS (ps)  TNS (ns)  hold    overflow   DRC   area (um2)     record
=============== ========== ============== ========= ========= ======= ========== ===== ============== ===================
layers4         fb2afac    synthesis                                                   40,370         synth-layers.rst
layers3         fb2afac    synthesis                                                   34,718         synth-layers.rst
layers2         fb2afac    global place   stopped                                      28,913         place-first.rst
ntd             219f037    global place   -2,757    -21,183   n/a     n/a        n/a   18,728 cells   place-first.rst
ci              30dd68f    global place   -2,611    -19,772   n/a     n/a        n/a                  place-first.rst
rtest           fb2afac    repair trials  -290                                                        first-pass.rst
base            8387420    global place   -416      -85       n/a     n/a        n/a   18,680 cells   first-pass.rst
base            8387420    clock tree     -371      -223.6    -40.6                    19,655 cells   first-pass.rst
base            8387420    detail route                               0          1,743                first-pass.rst
ci              eb4ac2b    global place   -163      -5.7      n/a     n/a        n/a   18,578 cells   first-pass.rst
base            be4166b    global place   -163      -5.7      n/a     n/a        n/a   18,891 cells   second-pass.rst
base            be4166b    clock tree     -11.8     -0.05     +10.0                                   second-pass.rst
base            be4166b    global route   -29.9     -1.9      -1.6    0                20,328 cells   second-pass.rst
base            be4166b    detail route                               0          2,913                second-pass.rst
base            be4166b    sign-off       -25.2     -0.38     -25.4              1+265                signoff-base.rst
eco             9c9e6b4    ECO repair     +10.1     0         +15.0                                   eco.rst
eco             9c9e6b4    detail route   stopped                                1,258                eco.rst
eco             4607b8c    ECO repair     +6.6      0         +8.0                                    eco.rst
eco             4607b8c    detail route   stopped                                4,195                eco.rst
base            d8d5dc9    global place   -237.2    -8.1      n/a     n/a        n/a   18,441 cells   third-pass.rst
base            d8d5dc9    clock tree     -35.2     -1.18     +10.0                                   third-pass.rst
base            d8d5dc9    global route   -45.8     -4.2              0                               third-pass.rst
t1 to t4        74bf3ba    clock tree     trials                                                      clock-tree.rst
p4              74bf3ba    placement      -210.7    -6.5      n/a     n/a        n/a                  clock-tree.rst
p4              74bf3ba    clock tree     +10.3     0         +8.0                                    clock-tree.rst
p4              74bf3ba    global route   +10.0     0         +8.0    0                               clock-tree.rst
p5              bff97d9    synthesis                                                   132,112 cells  burn-down.rst
p5              82197b3    global place   -226.6    -5.6      n/a     n/a        n/a   18,530 cells   burn-down.rst
p5              82197b3    clock tree     +10.2     0         +8.0                                    burn-down.rst
p5              82197b3    global route   +10.4     0         +8.0    0                               burn-down.rst
p5              82197b3    detail route                               0          0     139,924 cells  router-memory.rst
release         a3697f4    synthesis                                                   132,112 cells  release.rst
release         a3697f4    global place   -226.6    -5.6      n/a     n/a        n/a   18,549 um2     release.rst
release         a3697f4    clock tree     +10.2     0         +8.0                                    release.rst
release         a3697f4    global route   met       0         met     0                               release.rst
release         a3697f4    detail route                                          0                    release.rst
release         a3697f4    ECO repair     +14.3     0         +8.0                                    release.rst
release         68f61b9    sign-off       +14.3     0         -7.5               0     140,142 cells  release.rst
eco_trial       1297ee7    fast ECO route                                        0                    eco-route-fast.rst
clean           1297ee7    synthesis                                                   132,112 cells  clean-run.rst
clean           1297ee7    clock tree     +10.2     0         +8.0                                    clean-run.rst
clean           1297ee7    detail route                                          0                    clean-run.rst
clean           1297ee7    ECO repair     +14.3     0         +8.0                                    clean-run.rst
clean           1297ee7    ECO route                                             0                    clean-run.rst
clean           1297ee7    2nd ECO round  +14.3     0         +5.3                                    clean-run.rst
clean           8c2a637    slack check    +14.3     0         +3.3               0                    clean-run.rst
eco             8c2a637    fast ECO route stopped                                16                   eco-route-fast.rst
eco2            8c2a637    fast ECO route failed                                 1                    eco-route-fast.rst
scan            1297ee7    clock tree     +10.3     0         +8.0                                    scan-order.rst
clean           8c2a637    sign-off       +14.3     0         +3.3               0     140,150 cells  clean-run.rst
order           ad33783    clock tree     +10.3     0         +8.0                                    order-run.rst
order           ad33783    global route   met       0         met     0                               order-run.rst
order           ad33783    detail route                                          0     137,728 cells  order-run.rst
order           d1689b6    ECO repair     +13.4     0         +8.0                                    order-run.rst
order           d1689b6    ECO route      stopped                                42                   order-run.rst
keep            34f48de    synthesis                                                   132,010 cells  rtl-cone-proofs.rst
tdk             5496912    global place   +24.8     0         n/a     n/a        n/a                  place-timing.rst
tdk             5496912    clock tree     stopped                                                     place-timing.rst
td              0c0ef2f    global place   +45.7     0         n/a     n/a        n/a                  place-timing.rst
close           a7eb423    global place   +24.8     0         n/a     n/a        n/a                  close-run.rst
close           a7eb423    clock tree     +10.49    0         +8.0                                    close-run.rst
close           a7eb423    global route   +10.60    0         met     0                               close-run.rst
close           a7eb423    detail route                                          0                    close-run.rst
close           a7eb423    ECO repair     +16.7     0         +8.0                                    close-run.rst
close           a7eb423    ECO route                                             0                    close-run.rst
close           41b3bbc    2nd ECO round  +30.2     0         +5.1                                    close-run.rst
close           41b3bbc    sign-off       +30.2     0         +4.5               0     134,547 cells  close-run.rst
join            1655105    clock tree     +10.67    0         +8.0                                    join-run.rst
join            1655105    global route   +14.30    0         +8.0    0                               join-run.rst
join            1655105    detail route                                          0                    join-run.rst
join            1655105    ECO repair     +19.9     0         +8.0                                    join-run.rst
join            1655105    ECO route                                             0                    join-run.rst
join            1655105    2nd ECO round                                         0                    join-run.rst
join            1655105    sign-off       +28.5     0         +5.7               0     134,577 cells  join-run.rst
mend            f344c4f    global place   +30.7     0         n/a     n/a        n/a                  mend-run.rst
mend            f344c4f    clock tree     +14.2     0         +8.0                                    mend-run.rst
mend            f344c4f    global route   +10.2     0         +8.0    0                               mend-run.rst
mend            f344c4f    detail route                                          0                    mend-run.rst
mend            f344c4f    sign-off       +15.4     0         +5.8               0     135,555 cells  mend-run.rst
pause           27209a9    global place   +7.0      0         n/a     n/a        n/a                  pause-run.rst
pause           27209a9    clock tree     +12.0     0         +8.0                                    pause-run.rst
pause           27209a9    global route   +10.1     0                 0                               pause-run.rst
pause           27209a9    detail route                                          0                    pause-run.rst
pause           27209a9    sign-off       +29.0     0         +5.6               0     135,445 cells  pause-run.rst
life            5517957    global place   +32.9     0         n/a     n/a        n/a                  life-run.rst
life            5517957    clock tree     +10.7     0         +8.0                                    life-run.rst
life            5517957    global route   +10.5     0                 0                               life-run.rst
life            5517957    detail route                                          0                    life-run.rst
life            5517957    ECO routes                                            0                    life-run.rst
life            5517957    sign-off       +22.5     0         +4.0               0     135,257 cells  life-run.rst
life repeat     98e73ef    global route   +10.5     0                 0                               life-run.rst
life repeat     98e73ef    detail route                                          0                    life-run.rst
queue           ec7dadb    global place   +35.5     n/a       n/a     n/a        n/a                  queue-run.rst
queue           ec7dadb    global route   +10.6                       0                               queue-run.rst
queue           ec7dadb    detail route                                          0                    queue-run.rst
queue           ec7dadb    second ECO     stopped                                                     queue-run.rst
swap            94fe2d2    global place   +35.5     n/a       n/a     n/a        n/a                  swap-run.rst
swap            94fe2d2    global route   +10.6     0         +8.0    0                               swap-run.rst
swap            94fe2d2    detail route   -24.9     -0.12     -18.0              0                    swap-run.rst
swap            94fe2d2    ECO repair     +18.0     0         +8.0                                    swap-run.rst
swap            a0b6059    swap trial     +10.2     0                                                 swap-run.rst
swap            a0b6059    ECO route      -25.2     -0.12     +15.2              0                    swap-run.rst
swap            512e47a    2nd ECO round  +7.4      0         +5.95                                   swap-run.rst
swap            512e47a    2nd ECO route  +8.9      0         +4.7               0                    swap-run.rst
swap            512e47a    closing swaps  +12.7     0         +5.0                                    swap-run.rst
swap            512e47a    sign-off       +12.7     0         +5.7               0     135,451 cells  swap-run.rst
slot            89f243f    global place   +20.3     n/a       n/a     n/a        n/a                  slot-run.rst
slot            89f243f    global route   +10.13    0         +8.0    0                               slot-run.rst
slot            89f243f    detail route                                          0                    slot-run.rst
slot            89f243f    ECO repair     +12.4     0         +8.0                                    slot-run.rst
slot            89f243f    2nd ECO round  +12.6     0         +5.1                                    slot-run.rst
slot            89f243f    closing swaps  +10.2     0         +5.2                                    slot-run.rst
slot            89f243f    sign-off       running                                                     slot-run.rst
=============== ========== ============== ========= ========= ======= ========== ===== ============== ===================

The area of a synthesis row is yosys's chip area with macros. The ``ntd`` row
gives the standard-cell area after the scan swap. The second ``base`` run
(frozen RTL ``80eb476`` with the flow of ``be4166b``) gives the standard-cell
area with taps from the stage's metrics; its clock-tree row is after the
bounded repair, and its
detail-route row the violations after the second of the router's passes. Hold, overflow and DRC
count come with the clock tree and routing. The sign-off row of ``base``
gives sign-off's setup (SS) and hold (SS) slack and TNS, and its DRC count is
the routing check's one fault and the drc check's 265 markers in the windows
it sampled. The ECO rows give the ECO's own timer before routing and the
violations after the router's last finished pass: the second for the first
run, where DRT-1231 stopped it, and the first for the second run, which was
stopped at the end of the session. The third
``base`` run (commit ``d8d5dc9``, a new synthesis) gives the standard-cell area
at the floorplan, and stops after global routing. The t1 to t4 rows are clock
tree trials on the third pass's placement, and p4 is the flow of ``74bf3ba``
(frozen outline, leaf-driver clock tree, repairs after the tree and at global
routing) on the third pass's netlist; its placement row is after the
placement's repair_design with ideal clocks, and its figures are the flow's
estimates with the 10 ps setup and 8 ps hold margins met. p5 is the RTL with
the cut-sweep fix through the same flow; its synthesis has 23.0% SLVT (15.4%
in the third pass, with the same script), and its global-placement row is the
flow's report at global placement, and its detail-route row gives the router's
violations after its last pass and the routed netlist's cell count. The release
run is one ``make signoff`` from a fresh clone (``release.rst``). Its global-route
row says met for slacks that the report gives only as 0 or better, and its
sign-off row gives setup at SS, hold at FF and the drc check's markers outside
the stock rules, on sign-off's extraction.
The ``td`` row ran on the checkout of ``0c0ef2f`` with the placement settings
given on the make command line; ``5f4cdaa`` then committed those settings
(``place-timing.rst``, Not checked).
The ``eco_trial`` row is the fast ECO route, as committed with its record, on
a synthetic ECO of eight buffers (16 nets) on the routed database of a full run
of ``1297ee7``, and its DRC count is the router's violations at the end.
The ``clean`` rows are one ``make signoff`` from a fresh clone on a new
machine (``clean-run.rst``), equal to the release run up to its second ECO
round, whose row gives that round's own timer before routing. The ``eco`` and
``eco2`` rows of ``8c2a637`` are the fast ECO route on that run's two rounds:
its DRC count is the router's violations when the first was stopped after
eight passes and when the second ended. The ``clean`` slack-check row is
sign-off's parasitics and slack checks alone on the second round's routed
database, with setup at SS and hold at FF, and its DRC count the router's
violations at the end of that route.
The ``clean`` sign-off row is the whole sign-off of the second round's final
database (SIGNOFF OPEN, only ``rtl`` open), with setup at SS, hold at FF, the
router's violations and the final netlist's cell count.
Run ``order`` is the first full run with the chains in leaf order, from the
clean run's placement (``order-run.rst``). Its ECO rows give the first
round's own timer on the final report's extraction before routing, and the
router's violations after the second pass of the attempt that DRT-1231
stopped. Run ``keep`` is the synthesis that keeps the constant registers for
the rtl check, and its cell count is the standard cells of the netlist. Run
``tdk`` is a full ``make signoff`` of the flow with both changes, started
from an empty build folder; its tree stage stopped on FLW-0944.
Run ``close`` is the first full run of the current flow, in two invocations
of ``make signoff`` (``a7eb423`` up to the second ECO round, ``41b3bbc`` from
it on), with the synthesis of run ``tdk`` (``close-run.rst``). Its ECO rows
give each round's own timer before routing and the router's violations at the
end, and its sign-off row (SIGNOFF PASS) setup at SS, hold at FF, the
router's violations and the final netlist's cell count.
Run ``join`` is one ``make signoff`` of ``1655105`` from the tree stage on,
with run ``close``'s synthesis, floorplan and placement (same inputs;
``join-run.rst``); its rows read as run ``close``'s, and its second ECO
round's row gives the router's violations only (8 swaps and 9 hold buffers
on the round's own timer).
Run ``swap`` is ``make signoff`` of the RTL of ``ec7dadb`` from an empty build
folder, made in three parts on one build folder: from the checkout of
``94fe2d2``, which repeats run queue up to the routed database, then on the
flow of ``a0b6059`` from the first ECO round's route on, and from the second
ECO round on in the checkout of ``512e47a`` (``swap-run.rst``). Its
detail-route and ECO-route rows give setup (SS) and hold on sign-off's
extraction of that routed database (hold at SS for the ECO route, whose
timing at FF was cut off with its session); its ECO repair and second ECO
round rows give the round's own timer before its route; its swap-trial row
is the swap phase of ``a0b6059`` tried on the routed database with the same
extraction, setup only; its second-ECO-route and closing-swap rows give the
closing swaps' timer before and after its swaps, and its sign-off row (SIGNOFF
PASS) setup at SS, hold at FF, the router's violations and the final netlist's
cell count.
Run ``slot`` is ``make signoff`` of the RTL of ``adabc71`` in the checkout of
``89f243f`` from an empty build folder (its second attempt; ``slot-run.rst``).
Its ECO repair and second ECO round rows give the round's own timer after its
repairs, its closing-swap row the swaps' timer after them; its sign-off had
not ended when the record was written.
Run scan is the tree stage alone with the chains restitched along the leaf
groups (``flow/scan_order.tcl``, as committed with its record), on the placed
database of the full run of ``1297ee7``.

Sign-off runs on the RTL (``signoff run signoff/clic.toml``):

============================ ========== =================================================
checks                       commit     result
============================ ========== =================================================
lock, design, bench          219f037    pass, eleven runs, latency 71, symbol 24,576 cycles
coverage                     e4558af    pass (90% of lines and branches reached)
mutants                      219f037    pass, 29 of 30 and 19 of 20 caught
early, on ntd's placement    219f037    partial: lock, placement, exceptions, constrained
                                        and sdc pass
size, on base's netlist      8387420    pass, 134,450 cells against a ceiling of 150,000
gatesim, synthesized half    8387420    12 of 13 items: every run passes on the synthesized
                                        netlist; the final netlist does not exist yet
lock, design, bench          eb4ac2b    pass (CI run), twelve runs
coverage, mutants            eb4ac2b    pass (CI run); mutants 29 of 30 and 19 of 20 at
                                        4969df2
early, on the CI placement   eb4ac2b    partial: lock, placement, exceptions, constrained
                                        and sdc pass
all checks, make signoff     3c91828    fail on base of be4166b: 22 pass; routing, drc and
                                        clocks fail; rtl, slack, electrical open
                                        (signoff-base.rst)
lock, design, bench          bff97d9    pass, twelve runs, the lanes run with the cut-sweep
                                        probe
coverage, mutants            bff97d9    pass; lines 98.0%, branches 96.5%; mutants 29 of 30
                                        and 18 of 20 (survivors 17, 95, 109)
lock, design, bench,         a219b2d    pass; mutants 29 of 30 and 18 of 20, and the
mutants                                 survivors 17, 95 and 109 change no output
                                        (mutants.rst)
routing, drc, ir, clocks,     730856d    on p5 routed, no ECO: routing and clocks pass; drc 12
slack, electrical (--only)              M7.W.3; ir VSS 2.17%; hold -12.9 ps at FF (33
                                        endpoints); slew 26 pins (burn-down.rst)
all checks, make signoff     8c2a637    open on the clean run's second ECO round: 28 pass,
                                        rtl open under its tool: row (clean-run.rst)
rtl (--only), [[retimed]]    ab8f0c4    error on the clean run's final netlist: nothing
                                        behind the listed registers moves (rtl-cone-proofs.rst)
rtl (--only), keep's         34f48de    pass, 7 of 7 items, on the placed database of the
placement                               synthesis that keeps the constant registers
lock, design, bench,         98e73ef    pass (CI run); lines 97.7%, branches 95.8%;
mutants, coverage                       mutants 29 of 30 and 18 of 20 (survivors 17, 95, 96)
all checks, make signoff     5517957    SIGNOFF PASS on run life, 29 passed, none failed
                                        or open (life-run.rst)
all checks, make signoff     94fe2d2    fail in slack, from a clean checkout: setup at SS -22.73 ps on 9
                                        of 32,478 endpoints (swap-run.rst)
all checks, make signoff     512e47a    SIGNOFF PASS on run swap, 29 passed, none failed
                                        or open (swap-run.rst)
lock, design, bench,         eafd5d6    pass (local .ci/run, 15 of 15 steps); lines 97.6%,
mutants, coverage                       branches 96.0%; mutants 29 of 30 and 18 of 20
                                        (survivors 17, 95, 101)
============================ ========== =================================================
