.. ============================================================================
.. r15_vt_swap.rst : threshold-voltage swap, runs R15 to R17
.. ============================================================================

====================================================
R15 to R17: threshold-voltage swap, release 1.3
====================================================

Release 1.3 recovers leakage on the signed-off layout of release 1.2 by
changing only the threshold flavour of standard cells whose slack allows it.
The R, L and SL flavours of an ASAP7 cell share footprint and pins, so no cell
moves and no wire changes. The RTL and the bench are those of release 1.2.
Run R15 is the development of the swap stage on this machine's build of
release 1.2, R16 the record run and R17 the release run. Release 1.2's
figures below come from run R14, which repeated release 1.2's release run in
a fresh clone with an empty build folder at commit af11ddb (SIGNOFF PASS
with the release bars, 31 checks passed, the same final DEF as record run
R12 and every figure equal to R12's but the RTL simulation time).

1. Aim
======

The power table of release 1.2 (plan, sections 10.2 to 10.6) gives 1,159.4 uW
of standard-cell leakage at SS, 0.63 V, 100 C, of which the clock tree holds
358.8 uW in SLVT buffers and ``ICGx4`` clock gates. The tree stays as it is.
The target of 40% less at SS (at most 695.6 uW) needs 70.8% of what an
all-RVT swap outside the tree could give (56.5%).

2. Guard band
=============

``make guard-band`` (commit 587764e) timed release 1.2's final layout in the
flow, on the final DEF extracted as the sign-off extracts it, at the sign-off's
20 worst setup endpoints at SS and 20 worst hold endpoints at FF of run R14.
Flow minus sign-off lay between -4.062 and +0.079 ps for setup and between
-0.024 and +0.015 ps for hold. The setup floor of the swap is 15 + 4.062 ps,
rounded up to 19.1 ps, and the hold floor 11.665 + 0.024 ps, rounded up to
11.7 ps (plan, section 10.7). On the layout tool's own extraction the same
setup endpoints had lain 4 to 8 ps below the sign-off, which is why the
stage times on the sign-off's extraction (``tools/README.rst``).

3. Swap attempts
================

Every attempt started from release 1.2's final database (DEF ce3d5d99) and
the sign-off's extraction of it, with the floors above, and swapped only
cells outside the clock tree, registers included. Attempts 2 and 3 and the
bound were run with ``flow/swap.tcl`` of commit 587764e, attempt 1 with an
earlier version of it. The reduction is that of
``scripts/leakage_corners.py`` at SS against release 1.2, except for
attempt 1, whose swap list was priced with the stage's Liberty table.

=== ======================================================= ======= ========= ========== ==========
No. Order and checks                                        Cells   Trials    Setup ps   At SS
=== ======================================================= ======= ========= ========== ==========
1   Batches of 1,000; a batch that took the block under a   8,041   n/a       19.10      17.1%
    floor was undone down from the swaps nearest the
    floor; offers skipped on the worst slack of the cell,
    its input drivers and its clock leaf
2   Batches of 200; a failed batch is undone and its        10,125  14,472    19.11      32.39%
    offers timed one at a time; offers skipped on the
    cell's own slack less the table's delay (release)
3   As 2, every offer timed, no skip                        10,148  27,335    19.11      32.48%
Bd  As 2 with the setup floor at 15.1 ps, the guard band    10,316  14,786    15.10      33.31%
    taken from the flow's optimism alone
=== ======================================================= ======= ========= ========== ==========

The target was missed by all three attempts, and by the bound as well.
Attempt 1 lost most of its batches, because a single failing swap took whole
batches back. After attempt 2, all but 185 of the 13,073 SLVT and LVT cells left outside
the tree lie on paths with under 40 ps of setup slack at SS, within 21 ps of
the floor, where each further swap costs 20 to 50% of a cell's delay (the
185 are 173 LVT cells and the twelve SLVT hold buffers). The SLVT cells left (1,589 logic, 119
repair buffers, 44 registers) hold 131.1 uW at SS, and the clock tree
358.8 uW (46% of what remains). Turning every SLVT cell left outside the tree
into LVT would save about 110 uW and reach about 42%, but their paths have no
slack for it. The target stays open, with its best figure of 32.39%, under
the row ``release_1.3:leakage_ss`` of ``tb/pending``: the sign-off takes one
list of open items, and ``tb/pending`` is the one that it keeps.

The twelve SLVT hold buffers were offered first. Each drives 13 loads, and
each swap to RVT or LVT broke the slew limit at its output (``hold7903`` at
RVT: 337.09 ps against 320 ps), so they stay SLVT.

4. Swap of release 1.3
======================

The stage of attempt 2 (``make swap``, 8 threads) swapped the cells listed
below by kind, old and new flavour (``build/swap/swapped.tsv``).

=================== ========= ========= =========
Kind                SL to R   SL to L   L to R
=================== ========= ========= =========
Logic               1,723     2,110     4,805
Other repair        542       409       253
buffers
Registers           108       14        161
Hold buffers        0         0         0
Total               2,373     2,533     5,219
=================== ========= ========= =========

The standard-cell leakage by flavour and kind before (release 1.2) and after
(release 1.3), from ``make leakage``, is listed below in uW.

================================= ========== ========== ========== ==========
Kind                              SS before  SS after   TT before  TT after
================================= ========== ========== ========== ==========
Registers                         83.97      61.16      9.09       5.50
Clock-tree cells and clock gates  358.78     358.78     58.62      58.62
Hold buffers                      21.50      21.50      1.69       1.69
Other repair buffers              98.01      20.19      15.39      2.21
Logic                             597.14     322.22     83.04      39.04
Total                             1,159.40   783.83     167.84     107.06
Reduction                                    32.39%                36.21%
================================= ========== ========== ========== ==========

By flavour the leakage moves as listed below in uW. The cells are 52,065
RVT, 12,071 LVT and 2,954 SLVT after the swap (44,473, 14,757 and 7,860
before), and 1,190 of the SLVT cells are the clock tree's.

========== ========== ========== ========== ==========
Flavour    SS before  SS after   TT before  TT after
========== ========== ========== ========== ==========
RVT        103.47     117.14     7.53       8.53
LVT        213.74     175.38     22.08      18.09
SLVT       842.19     491.31     138.23     80.43
Total      1,159.40   783.83     167.84     107.06
========== ========== ========== ========== ==========

5. Timing and clock
===================

A partial sign-off of the swapped layout (``--only frozen,slack,power,ir``,
commit 587764e with the build of R15) passed all four checks: ``frozen`` 26
of 26 items, with 0 changes on every metal and via layer, setup at SS
+19.28 ps and hold at FF +11.76 ps. Release 1.2 had +19.66 and +11.67 ps.

The routed clock report on the sign-off's extraction (``make clock-final``
for release 1.3, and ``build/checks/clock_base.rpt`` for release 1.2's
layout on the same extraction) is listed below. The 283 swapped registers
changed none of its figures at its resolution of 0.1 ps.

=========== ========== =========== ========== ========== =========
Corner      Release    Mean ps     Latest ps  Skew ps    Limit
=========== ========== =========== ========== ========== =========
Slow        1.2        256.2       307.8      50.9       350 / 80
Slow        1.3        256.2       307.8      50.9       350 / 80
Typical     1.2        205.2       244.0      38.7
Typical     1.3        205.2       244.0      38.7
Fast        1.2        179.0       211.3      32.1
Fast        1.3        179.0       211.3      32.1
=========== ========== =========== ========== ========== =========

These are 9 ps later than release 1.2's own figures on the layout tool's
extraction (298.7 ps latest at SS), because the sign-off's extraction puts
more delay on the tree.

6. Record run R16
=================

R16 was ``make signoff SIGNOFF_OPTIONS=--record`` at commit 9b22813, in the
development build of R15 with 8 threads (33 minutes, most of it the
sign-off). A first try at commit c90ab64 stopped at ``make equiv-final``,
because the swap stage had not made release 1.3's own synthesized netlist,
which the proof and the sign-off read. Commit 9b22813 makes it (it equals
release 1.2's by SHA-256). The sign-off gave::

    PASS  frozen       26 of 26 items passed
    PASS  goals        11 of 11 items passed
            note: cells_resized = 10125, with no bound
    PASS  faults       3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nulling_engine_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed in the same run, among them the proof of the final
netlist against the RTL, the eight scan chains, the SLVT share (4.4%), the
clock reports before and after the swap and ``make leakage`` (32.39% at SS,
36.21% at TT). The ``clock_tree`` item of ``frozen`` counted no swapped
register as a changed sink, so no ``except`` entry was needed.

The sign-off's figures before (R14) and after (R16) are listed below.

====================================== =========================== ===========================
Figure                                 R14 (release 1.2)           R16 (release 1.3)
====================================== =========================== ===========================
Setup, ``func``, SS / TT / FF (ps)     +19.66 / +258.62 / +305.37  +19.28 / +216.75 / +281.47
Hold, ``func``, SS / TT / FF (ps)      +30.37 / +18.27 / +11.67    +31.26 / +18.08 / +11.76
Setup, ``shift``, SS / TT / FF (ps)    +294.08 / +358.23 / +393.08 +282.74 / +351.27 / +388.77
Hold, ``shift``, SS / TT / FF (ps)     +30.37 / +18.27 / +11.67    +31.26 / +18.08 / +11.76
Mean clock arrival, SS (ps)            256.18                      256.17
Port register spread (ps)              28.70                       28.71
``power_mw``                           159.861                     159.507
Internal / switching / leakage (mW)    105.066 / 11.165 / 2.830    104.808 / 11.112 / 2.786
Sequential / combinational (mW)        10.309 / 11.002             10.292 / 10.666
Clock / macro (mW)                     6.148 / 132.402             6.147 / 132.402
Static IR drop                         1.609% (11.266 mV)          1.609% (11.265 mV)
Cells added / removed / moved          2 / 0 / 0                   0 / 0 / 0
Cells resized / nets rerouted          0 / 6                       10,125 / 0
====================================== =========================== ===========================

The setup slack at SS moved by -0.38 ps, within the guard band. The typical
and fast corners lost more setup slack (up to 41.9 ps at TT), where the
swap's floor does not bind and every corner keeps over 200 ps. The power
fell by 0.354 mW, of which 0.258 mW is internal, 0.053 mW switching and
0.043 mW leakage power, nearly all of it in the combinational cells
(0.336 mW).

7. Lost-word fault
==================

The planted fault ``tests/faults/lost_flush_word.patch`` (a deliberate test
bug) lets the write station's pending flag of the weight history clear on
the later edges of a held ``beam_strobe``. The H0 flush write that a restore
read holds back behind the 440-edge hold of ``held_strobe`` is then dropped.
The sign-off's ``faults`` check of R16 applied it to a copy of the project
and ran the bench entry ``+test=held_strobe +then=strobe_reset``, which
failed. Its log (``faults/lost_flush_word/run/bench/``) reads::

    held_strobe: long hold of 440 edges, 3 more flush writes complete behind it
    BENCH FAIL edge 42868: update beam 2 subband 20: data 0000...0000, expected 008afa60...feaf
    BENCH FAIL edge 42909: re-estimate under held strobes: no history write for beam 2 subband 20
    BENCH FAIL edge 42909: update stream after a held strobe: precoder holds beam 2 word 0000...0000 for subband 20, ...
    held_strobe: 63 flush writes checked, longest wait 1 cycles
    BENCH FAIL edge 42970: restore beam 2 subband 20: data 0000...0000, expected 008afa60...feaf
    BENCH FAIL edge 42981: restore of beam 2: precoder holds beam 2 word 0000...0000 for subband 20, ...
    FIGURE restore_cycles 3
    BENCH FAIL 5 checks failed

The line at edge 42909 is the lost-word check, seen to fail for the first
time. The flush-wait check (63 writes, at most one cycle) and the restore
timing (3 cycles) still pass. The lost word also fails the data checks of
the update stream and of the later restore of beam 2, which read it back.
The hex words are shortened here.

8. Release run R17
==================

R17 was ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of
commit 8de1c1f with an empty build folder, 8 threads, in 78 minutes. It
built releases 1.0, 1.1 and 1.2, the swap of release 1.3, the own checks and
the views of releases 1.2 and 1.3, and ran the whole sign-off::

    PASS  lock         2 of 2 items passed
    PASS  frozen       26 of 26 items passed
    PASS  goals        11 of 11 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS nulling_engine_eco3: 31 passed; not applicable: antenna, rebuilt, levels

The row ``release_1.3:leakage_ss`` of ``tb/pending`` did not stop the
release, since its key names no configuration. The final DEFs of releases
1.0, 1.1, 1.2 and 1.3 were ab56d4bb, 9389a07c, ce3d5d99 and 81f888dd, the
same as in R15 and R16, and so were both pictures. Every figure of its
report equals R16's but the RTL simulation time (9.1 s against 8.3 s). Every
own check passed in the same run, among them the SDC comparison of both
releases' views, the proof of the final netlist and ``make leakage``
(32.39% at SS).
