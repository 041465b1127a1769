.. ============================================================================
.. r22_metal_eco.rst : metal-only fix on the spare cells, runs R22 to R24
.. ============================================================================

=====================================================
R22 to R24: metal-only fix on the spare cells, 1.5
=====================================================

Release 1.5 changes four registers of the capture buffer so that an event
which meets its clear is kept (design review RV1), and makes the change on
release 1.4's routed layout with its spare cells, in metal alone. Run R22 is
the development of the bench cases and of the stage on this machine's build
of releases 1.0 to 1.4, whose final DEFs equal the known ones (ab56d4bb,
9389a07c, ce3d5d99, 81f888dd, 8ac6a92a). R23 is the record run and R24 the
release run. Release 1.4's sign-off figures below are those of record run
R20.

1. Bench first
==============

The interface datasheet gained the four collision rows of section 8, the
bound L+11 of section 6.4 and the sentence of section 7.2 before the bench
cases were written. The sign-off allows twelve bench runs and design.json
held twelve, so the three new tests are chained onto existing runs:
``counters`` then ``clear_collision``, ``strobe_race`` then
``history_deadline``, and ``partial_burst`` then ``control_clear``. The old
``counters`` test checked release 1.4's rule at the clear's own edge, so
that check moved to ``clear_collision`` with the new rule. The reference
model computes weight and factor words only and has no register state, so
no model case changed (``make model`` passed).

On release 1.4's RTL ``clear_collision`` failed seven checks, among them::

    BENCH FAIL edge 228: STATUS after CLEAR_DISCARDED at W and a discard with last idle edge W reads 00000014, expected 00000034 (mask ffffffff)
    BENCH FAIL edge 533: SURPLUS_DROPS after a clear at W with drops sampled at W reads 00000000, expected 00000001 (mask ffffffff)
    BENCH FAIL edge 699: EARLY_DROPS after a clear at W with drops sampled at W reads 00000000, expected 00000001 (mask ffffffff)
    BENCH FAIL edge 2271: DISABLED_DROPS after a clear at W with drops sampled at W reads 00000000, expected 00000001 (mask ffffffff)

``history_deadline`` with the old bound (``+history_response=10``) failed
three reads on both RTLs, since RV2 changes no RTL::

    BENCH FAIL edge 39323: HISTORY_DATA read of H0 beside restores and a flush write: response after edge L+11, bound L+10

With the bound of L+11 it passes: the longest response came after edge
L+11 and flush writes waited at most two cycles. The bound rests on the
reasoning of design review RV2 and on this one strobe pattern swept over
flush writes due at L+2 to L+9. It was not searched exhaustively.
``control_clear`` passes on release 1.4, whose RTL already stops capture on
a clear-only write. It was seen failing on two patched copies of the
configuration port, one that keeps CAPTURE_ENABLE on such a write (12
checks, the first ``CONTROL after a write of 00000100 alone reads 00000001,
expected 00000000``) and one that clears it on every write with a clear bit
(18 checks). The new cases fail on the RTL of releases 1.0 and 1.1 in the
same way, and ``clear_collision`` is listed for releases 1.0 to 1.4 in
``tb/pending``. On the RTL of release 1.5 every run passes in the simulator
and in the sign-off's bench.

2. Logic difference and plan
============================

``make eco-points`` compares release 1.4's final netlist with the synthesis
of the new RTL (``tools/eco_diff.sh``)::

    eco_diff: 703 spare cells taken out of the final netlist
    eco_diff: 4 changed points of 52,914 compared
    eco_diff: u_capture_buffer.burst_discarded$_DFFE_PP_:data
    eco_diff: u_capture_buffer.disabled_pilots[0]$_DFFE_PP_:data
    eco_diff: u_capture_buffer.dropped_pilots[0]$_DFFE_PP_:data
    eco_diff: u_capture_buffer.early_pilots[0]$_DFFE_PP_:data

With the registers paired by name but the clock gates taken as cells, six
more points differed (``u_scheduler.pair_a[0..4]`` and ``pair_has_b``).
Those registers are gated differently by the two syntheses, and their data
pins differ only while their gates are closed, so the clock gates are read
as enables. The fix (specification, section 15) was first tried on a text
copy of release 1.4's netlist and proved equal to the new RTL before the
stage was written.

3. Stage
========

``make metal-eco`` runs three sessions on release 1.4's final database. The
first reads the fix table, resolves every source, moves the pins and
removes the changed nets' wires. The second routes the changed nets in a
scratch session against the held layout, and the third copies their wires
in. The stage took about four minutes. Its log reads::

    metal_eco: 45 pins moved, 13 spares used, 13 new nets, 21 start nets changed, 0 open drivers
    metal_eco_wires: 34 nets copied

The first trial (R22) took the reset from the reset register's QN and from
the inverter after it (``net3841``). Those nets lie on the reset tree's path
to the scheduler, which had 28.1 ps of setup slack at SS in release 1.4. The
stage's own report, on the sign-off's extraction, gave::

    worst slack max -96.4
    u_scheduler.slot[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1096.00 1192.36  -96.36 (VIOLATED)

with the inverter ``rebuffer3841`` at 132.3 ps where it had driven five
loads. The plan now takes the reset from three leaves of its buffer tree
with 240.6 to 271.0 ps of slack on their own paths, and ``discard_now`` from
its buffered copy ``net7388`` in place of the AND3 output, whose paths had
51.5 ps. The second trial's report gave a worst setup slack of +18.5 ps and
hold of +11.8 ps, as release 1.4's.

The second trial's scratch route ended with 3,918 markers, and the
router's rule check of the copied result (the hook
``tools/hooks/route_check.tcl``, which runs the router's check alone) found
two real ones in the final layout::

    violation type: Lef58EolKeepOut
        srcs: net:_009975_ net:_034697_
        bbox = (302.7110, 54.6480) - (302.7370, 54.6480) on Layer M2

The scratch session had turned every wire within 5 um of a changed net into
blockages, as release 1.4's tie route did, and the router could not clear
an end-of-line keep-out against a blockage. The session now only makes
every other net special, so that the router keeps those wires and routes
around them as it would around any net's. The route then ended with no
violation, the rule check of the final database found none (release 1.4's
final database also gives none), and ``make start-nets`` still shows only
the listed nets changed. The stage now ends with that rule check and fails
on any violation. The stage's report gives::

    metal_eco_routes: 34 changed nets, 75515 nets held
    metal_eco_wires: 34 nets copied
    route_check: 0 violations
    worst slack max 18.8
    worst slack min 11.8

4. Checks of the fix
====================

``make start-nets`` compares every net of the final DEF with release 1.4's::

    start_nets: 75,536 start nets, 21 with other wiring or pins, 0 gone
    start_nets: 34 nets listed, 21 start nets and 13 new nets
    PASS every start net keeps its wiring and pins but the 21 listed, each of which changed, and the 13 new nets are the listed ones

With one listed net left out of the list, or an unchanged net added to it,
the script fails (``FAIL start net net7388 has other wiring or pins and is
not listed``, ``FAIL listed start net _000001_ is unchanged``). ``make
mask-changes`` compares the two GDS files layer by layer in 45 s::

    PASS 42 layers compared, 10 changed, all within the allowed list: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing

M1 is allowed but did not change in the GDS. The sign-off's frozen check
counts the V1 vias' bottom enclosures as M1 changes, so M1 is not among its
frozen layers. ``make equiv-final`` proved the final netlist equal to the
RTL. The slack at the four rewired D pins and on the tapped reset leaves,
on the final layout as the sign-off extracts it, is given below in ps.

=================================== ============= ============= ============= =============
Endpoint or net                     Setup SS 1.4  Setup SS 1.5  Hold FF 1.4   Hold FF 1.5
=================================== ============= ============= ============= =============
``dropped_pilots[0]/D``             412.9         154.9         55.8          76.0
``disabled_pilots[0]/D``            413.7         211.2         58.2          87.9
``early_pilots[0]/D``               406.5         207.3         57.8          76.8
``burst_discarded/D``               226.7         116.3         43.8          86.8
paths through ``net3294``           240.6         223.6         139.3         144.1
paths through ``net4083``           271.0         211.2         166.3         170.0
paths through ``net6328``           258.7         207.3         177.1         179.7
paths through ``net7388``           226.7         116.3         91.6          133.3
=================================== ============= ============= ============= =============

``make spare-reach`` lists the 13 used cells of clusters 027 and 030 as
their clusters' uses and passes with 493 registers and clock gates listed
beyond 30 um in ``flow/spare_far_1.5.tsv`` (largest 37.23 um,
``u_scheduler.job_diag_init[35]``). The nearest unused spare of each kind
lies within 29.65 um of every register of the capture buffer, but for NOR2
(34.86 um) and AO21 (34.59 um), the two kinds of which the fix used both
nearby cells.

5. Record run R23
=================

R23 was ``make signoff SIGNOFF_OPTIONS=--record`` at commit ec4a2aa, in the
development build with 8 threads, and took 70 minutes, of which the views of
releases 1.5 and 1.4 took about 40. A first record run at commit d53a10c was
stopped while its views were being written, when the rule check above found
the two violations. R23 gave::

    PASS  frozen       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        13 of 13 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nulling_engine_eco5: 30 passed; not applicable: antenna, rebuilt, levels, record

The bench passed 15 of 15 items, among them the new cases, and the
simulation of the synthesized and the final netlist passed 24 of 24. The
sign-off counted ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 34, as the plan gives. Every own
check passed in the same run: the proof of the final netlist, the eight
scan chains, the SLVT share (4.4%, 2,954 cells), the clock reports before
and after the fix, the spare reach, the start nets, the mask changes, the
leakage and the comparison of the hand-off SDC with the sign-off's
extraction (largest gain +0.00 ps setup and -0.04 to +0.00 ps hold).

6. Before and after
===================

Release 1.4's figures come from record run R20, release 1.5's from R23.

==================================== =========================== ===========================
Figure                               R20 (release 1.4)           R23 (release 1.5)
==================================== =========================== ===========================
Standard cells placed                67,793 (703 spares)         67,793 (13 spares used)
Cells synthesized                    53,102                      52,936 (new RTL)
Setup, ``func``, SS / TT / FF (ps)   +19.14 / +216.75 / +281.47  +19.15 / +217.83 / +281.52
Hold, ``func``, SS / TT / FF (ps)    +31.26 / +18.08 / +11.76    +31.26 / +18.08 / +11.76
Setup, ``shift``, SS / TT / FF (ps)  +282.74 / +351.28 / +388.77 +282.74 / +351.28 / +388.77
Hold, ``shift``, SS / TT / FF (ps)   +31.26 / +18.08 / +11.76    +31.26 / +18.08 / +11.76
Clock insertion and skew, SS (ps)    307.8 / 50.9                307.8 / 50.8
Mean clock arrival, SS (ps)          256.17                      256.19
``power_mw``                         159.508                     159.509
Internal / switching / leakage (mW)  104.808 / 11.113 / 2.787    104.808 / 11.114 / 2.787
Standard-cell leakage, SS (uW)       786.6 (spares 2.74)         786.6 (spares 2.74)
Standard-cell leakage, TT (uW)       107.3 (spares 0.25)         107.3 (spares 0.25)
Static IR drop                       1.609% (11.265 mV)          1.609% (11.265 mV)
SLVT share                           4.4% (2,954 cells)          4.4% (2,954 cells)
Utilization of the core              53.89%                      53.89%
Wire length (um)                     784,395                     784,726
Cells added / removed / moved        703 / 0 / 0                 0 / 0 / 0
Cells resized / nets rerouted        0 / 74 (new tie nets)       0 / 34 (13 new, 21 start nets)
==================================== =========================== ===========================

The fix adds 331 um of wire and 0.001 mW, within the goal of 159.51 mW, so
the goal kept release 1.4's bound (specification, section 15.8). The clock
report gives the same insertion at every corner and a skew 0.1 ps lower at
SS and TT. Leakage is the same because no cell changed: the used spares
leaked before as well.

7. Guard band
=============

``make guard-band`` timed release 1.5's final layout in the flow, on the
final SPEF, at every endpoint within 40 ps of the sign-off's worst in R23::

    guard_band: setup at SS, 1138 endpoints from 19.149 ps, flow minus sign-off from -34.891 to +0.126 ps, mean -1.379 ps
    guard_band: hold at FF, 20356 endpoints from 11.757 ps, flow minus sign-off from -14.299 to +0.997 ps, mean -0.061 ps

The extremes are those of release 1.4 and sit at the same endpoints: the
layout tool's timer at FAx1 and AO332x1 cells for setup (release 1.4's run
record, section 5), and the pins of regfile ``u_factor_store.g_rbank[5]``
for the +0.997 ps of hold optimism, which is still not traced.

8. Release run R24
==================

R24 was ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone with an
empty build folder at commit 6f3cbc5, with 8 threads, and took 76 minutes.
It rebuilt releases 1.0 to 1.4 with their known final DEFs (ab56d4bb,
9389a07c, ce3d5d99, 81f888dd, 8ac6a92a), and its final DEF (e1b67aba) and
every figure but the RTL simulation time equal R23's. Every own check passed
in the same run, among them the route check (0 violations), the start nets,
the mask changes, the spare reach and the proof of the final netlist. The
sign-off gave::

    PASS  frozen       15 of 15 items passed
    PASS  goals        13 of 13 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS nulling_engine_eco5: 31 passed; not applicable: antenna, rebuilt, levels

The commits after 6f3cbc5 add records and documents and change only the
layout picture's rule in the Makefile, which draws the picture at 0.25 um a
pixel and scales it to 1,200 pixels, because the GUI leaves out cells
smaller than a pixel at 0.36 um. CI passed at commit eb5c026 in 9.2 minutes
(``ci: 11 passed, 0 failed``), with the lock check passing.

9. Not checked
==============

- The L+11 bound of HISTORY_DATA rests on the reasoning of design review
  RV2 and on one strobe pattern swept over eight flush-write leads. No
  exhaustive search or model check was run.
- The route check of the stage is the router's own rule check. The
  sign-off's DRC samples windows of the layout, and the fix's windows were
  not chosen for it.
- The 13 used spares add no scan-testable logic, and the 4,514 stuck-at
  faults of the spares, used or not, stay undetectable by scan. There is no
  ATPG in the project.
