.. ============================================================================
.. runs.rst : table of layout and sign-off runs
.. ============================================================================

====
Runs
====

Every layout run that decided something is listed below, with its record
beside this file. Slacks are in ps at the slow corner for setup and at the
worst corner for hold, taken from the sign-off where one ran to its end and
from the flow's final report otherwise. WNS and TNS are setup figures. Overflow is the global
router's count of gcell edges over capacity without free tracks, and DRC the
detailed router's count after its last pass. Area is the standard-cell, tap
and macro area of the final database. Utilization is the project's own
figure, that area over the core area (``make utilization``). In R7 the
sign-off's own utilisation figure gave the same 53.73%. R2 and R3 are computed from their
recorded area and core, and R4 to R8 from their final databases. R4's record
gave 31,102 um2 without the taps. R8 rebuilt the layout of R7 from an empty
build folder, with the same netlists, DEF and SPEF. R0 and R1 recorded no core.
R9 to R11 are the functional ECO of release 1.1 on the final layout of
release 1.0, R12 to R14 that of release 1.2 on release 1.1's, R15 to
R17 the threshold-voltage swap of release 1.3 on release 1.2's, which
routes nothing. R19 and later add the spare cells of release 1.4 to release
1.3's layout, with new tie nets only. R18 repeated R17 at a later commit and
is not recorded. R19's slacks are the flow's final report on the sign-off's
extraction. An ECO routes only the touched nets, so the global router's
overflow does not apply. R25 and later are the 1.25 GHz grade (release 2.0),
laid out anew from synthesis at 800 ps; their slacks are at 800 ps. R25's
row is the sign-off's slack check alone on the routed layout of 2.0-flow,
before the swap and the spare cells, and its area is that layout's. R29
and later are the compact outline (release 3.0) at 909 ps. R29's row is
likewise the sign-off's slack check on the routed layout of 3.0-flow, after
five floorplan trials. Overflow counts edges without free tracks, so the
edges over the router's adjusted capacity, all with free tracks, are in
the records. R34 is the development of the hand-off and check fixes across
several commits, and its row is release 1.5's partial sign-off after the
scan enable fix. R35 to R37 are the record runs of releases 1.5, 3.0 and
2.0 with those fixes, R38 is CI, and R39 to R41 run the release bars of
the three products. R42 runs the release bars of release 1.5 in a fresh
clone.

===== ========= ======================= ======= ====== ====== ======== ===== ========== ====== ================================
Run   Commit    Stage reached           WNS     TNS    Hold   Overflow DRC   Area um2   Util % Record
===== ========= ======================= ======= ====== ====== ======== ===== ========== ====== ================================
R0    dfb881f   synthesis, both PE      n/a     n/a    n/a    n/a      n/a   n/a        n/a    ``r0_internal_pes.rst``
                counts
R1    38b8485   GDS, no sign-off        +12.3   0      +10.0  0        0     31,216     n/a    ``r1_first_pass.rst``
R2    7338e65   GDS and whole sign-off  +25.4   0      +7.1   0        0     31,216     53.2   ``r2_first_signoff.rst``
R3    282ece7   GDS, sign-off stopped   +15.2   0      +12.5  0        0     31,358     53.4   ``r3_gated_macro_clocks.rst``
R4    22f911f   GDS and whole sign-off  +26.4   0      +11.8  0        0     31,357     53.4   ``r4_ir_drop.rst``
R5    93961a4   GDS, sign-off stopped   +14.4   0      +12.2  0        0     31,553     53.8   ``r5_grid_and_scan_enable.rst``
R6    36b6e77   SIGNOFF PASS            +20.1   0      +11.5  0        0     31,553     53.8   ``r6_scan_enable_eco.rst``
R7    72862cb   SIGNOFF PASS, closure   +19.7   0      +11.7  0        0     31,534     53.7   ``r7_closure.rst``
R8    f782d1b   SIGNOFF PASS, release   +19.7   0      +11.7  0        0     31,534     53.7   ``r8_release.rst``
R9    cfd26b9   SIGNOFF PASS, ECO       +19.7   0      +11.7  n/a      0     31,536     53.7   ``r9_gap_count_eco.rst``
                record
R10   9e80a11   SIGNOFF PASS, release   +19.7   0      +11.7  n/a      0     31,536     53.7   ``r10_release.rst``
                1.1
R11   dae6be9   SIGNOFF PASS, release   +19.7   0      +11.7  n/a      0     31,536     53.7   ``r10_release.rst``
                1.1 repeated
R12   2f6f621   SIGNOFF PASS, ECO       +19.7   0      +11.7  n/a      0     31,536     53.7   ``r12_strobe_eco.rst``
                record, 1.2
R13   00b5d87   SIGNOFF PASS, release   +19.7   0      +11.7  n/a      0     31,536     53.7   ``r12_strobe_eco.rst``
                1.2
R14   af11ddb   SIGNOFF PASS, release   +19.7   0      +11.7  n/a      0     31,536     53.7   ``r15_vt_swap.rst``
                1.2 repeated
R15   587764e   swap, partial sign-off  +19.3   0      +11.8  n/a      0     31,536     53.7   ``r15_vt_swap.rst``
R16   9b22813   SIGNOFF PASS, swap      +19.3   0      +11.8  n/a      0     31,536     53.7   ``r15_vt_swap.rst``
                record, 1.3
R17   8de1c1f   SIGNOFF PASS, release   +19.3   0      +11.8  n/a      0     31,536     53.7   ``r15_vt_swap.rst``
                1.3
R19   2432d15   spares, trials          +19.0   0      +11.8  n/a      0     31,627     53.9   ``r19_spares.rst``
R20   15dd977   SIGNOFF PASS, spares    +19.1   0      +11.8  n/a      0     31,627     53.9   ``r19_spares.rst``
                record, 1.4
R21   29b2e8f   SIGNOFF PASS, release   +19.1   0      +11.8  n/a      0     31,627     53.9   ``r19_spares.rst``
                1.4
R22   d53a10c   metal-only fix, trials  -96.4   -336.1 +11.8  n/a      2     31,627     53.9   ``r22_metal_eco.rst``
R23   ec4a2aa   SIGNOFF PASS, metal     +19.1   0      +11.8  n/a      0     31,627     53.9   ``r22_metal_eco.rst``
                ECO record, 1.5
R24   6f3cbc5   SIGNOFF PASS, release   +19.1   0      +11.8  n/a      0     31,627     53.9   ``r22_metal_eco.rst``
                1.5
R25   567ba27   1.25 GHz grade, trials, +17.1   0      +11.8  0        0     31,594     53.8   ``r25_speed_grade.rst``
                partial sign-off of
                2.0-flow
R26   d360bef   SIGNOFF PASS, record    +3.6    0      +12.2  0        0     31,705     54.0   ``r25_speed_grade.rst``
                2.0 at 800 ps
R27   94074dc   SIGNOFF PASS, release   +3.6    0      +12.2  0        0     31,705     54.0   ``r25_speed_grade.rst``
                2.0
R28   94074dc   SIGNOFF PASS, release   +19.1   0      +11.8  n/a      0     31,627     53.9   ``r25_speed_grade.rst``
                bars on 1.5 again
R29   69f3ca7   compact outline, five   +32.5   0      +13.4  0        0     31,379     67.2   ``r29_compact.rst``
                trials, slack check of
                3.0-flow
R30   a2d6fea   SIGNOFF PASS, record    +19.2   0      +13.2  0        0     31,487     67.5   ``r29_compact.rst``
                3.0
R31   062adff   SIGNOFF PASS, release   +19.2   0      +13.2  0        0     31,487     67.5   ``r29_compact.rst``
                3.0
R32   a2d6fea   SIGNOFF PASS, release   +3.6    0      +12.2  0        0     31,705     54.0   ``r29_compact.rst``
                2.0 again
R33   a2d6fea   SIGNOFF PASS, release   +19.1   0      +11.8  n/a      0     31,627     53.9   ``r29_compact.rst``
                1.5 again
R34   7a34494   scan_en timed, partial  +19.1   0      +11.8  0        0     31,627     53.9   ``r34_handoff.rst``
                sign-offs of 1.5, CI
R35   7cab5f6   SIGNOFF PASS, record    +19.1   0      +11.8  n/a      0     31,627     53.9   ``r34_handoff.rst``
                1.5
R36   7cab5f6   SIGNOFF PASS, record    +19.2   0      +13.2  0        0     31,487     67.5   ``r34_handoff.rst``
                3.0, fresh clone
R37   7cab5f6   SIGNOFF PASS, record    +3.6    0      +12.2  0        0     31,705     54.0   ``r34_handoff.rst``
                2.0, fresh clone
R38   7cab5f6   CI, 18 steps passed     n/a     n/a    n/a    n/a      n/a   n/a        n/a    ``r34_handoff.rst``
R39   b3115af   SIGNOFF PASS, release   +19.1   0      +11.8  n/a      0     31,627     53.9   ``r34_handoff.rst``
                1.5
R40   b3115af   SIGNOFF PASS, release   +19.2   0      +13.2  0        0     31,487     67.5   ``r34_handoff.rst``
                3.0
R41   b3115af   SIGNOFF PASS, release   +3.6    0      +12.2  0        0     31,705     54.0   ``r34_handoff.rst``
                2.0
R42   a736da4   SIGNOFF PASS, release   +19.1   0      +11.8  n/a      0     31,627     53.9   ``r34_handoff.rst``
                1.5, fresh clone
===== ========= ======================= ======= ====== ====== ======== ===== ========== ====== ================================
