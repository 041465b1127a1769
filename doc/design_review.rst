============================
Nulling engine design review
============================

1. Review of the plan
=====================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. The faults shown are listed below with the
fix now in the specification and the testbench run or flow run that covers
each. Section numbers refer to the Nulling engine specification.

==== ============================================== ========= ======================================== ==============================
Id   Failing case                                   Severity  Fix                                      Covered by
==== ============================================== ========= ======================================== ==============================
DR1  Factors carried over between re-estimates. A   serious   The first update job of each subband     workload (two bursts of
     burst for beam 5 after one for beam 0 at b2 =            takes R = 0 and d = DIAG_INIT (section   different EST_BEAM,
     0.99 keeps 85% of the old statistics (residual           3.3).                                    bit-exact), zero_and_silent,
     +1.7 dB instead of -44 dB). At b2 = 1 with                                                        forget_extremes and flush
     full-scale pilots d leaves its 40-bit range                                                       (cases back to back). The 40
     after 33 bursts.                                                                                  full-scale bursts at b2 = 1
                                                                                                       are checked in the reference
                                                                                                       model only (section 4.8).
DR2  A burst that never completes. One lost pilot   serious   BURST_GAP close. Full subbands are       partial_burst (one pilot
     leaves a subband at 15 snapshots, the start              estimated, the others keep their words   short, a surplus pilot, gap
     never fires, the next burst is dropped, and              and are counted. Early pilots are        close off), quiet_time (next
     the estimate runs about 60,000 cycles late on            dropped and counted, and the least       burst just inside and just
     mixed bursts. A reset in mid-burst hangs it              spacing is stated (section 6).           outside the quiet time), reset
     the same way.                                                                                     (mid-burst)
DR3  Zero input to a boundary cell. An idle subband serious   c = 1, s = 0 and delta_out = delta       zero_and_silent,
     at b2 = 0.25 truncates d to zero in 16                   exactly when the update term is zero,    forget_extremes (bit-exact)
     snapshots, and c = 0 then clears all 28                  and d floored at one LSB (section 3.2).
     entries. A silent auxiliary beam gives
     delta_out = 0 and stops every row below from
     learning.
DR4  Configuration word lost at reset. cfg_in_ready serious   Port registers enter reset one cycle     reset (mid-packet and
     is still 1 at the edge where the decoder                 before the logic and leave it one cycle  mid-burst, first access after
     enters reset, so the sender counts a word that           after. The sender restarts with a new    the reset)
     is dropped and later payload is read as a                packet (section 11).
     header.
DR5  Clock insertion. A trunk to a central root and serious   Tree rooted at the pin, double-width M7  Trial tree at the first
     a balanced tree from there take at least 310             trunk with SLVT repeaters that the       placement, clock report at
     ps before detours, SRAM clock pins and gates,            branches tap. Estimate about 330 ps      every corner, recorded in the
     so a real tree lands at 340 to 380 ps against            (section 13.6).                          runs table
     350 ps.
DR6  Flush overflow in a chain. Couplings u(i) =    moderate  x format Q7.16 with a range of [-128,    flush (flush_chain case,
     z(i) + 2 z(i-1) with weights near 1 drive                128), which holds the chain (68.5 in the bit-exact). Against floating
     flush x values to 84, 43 and 21. An x path               model). Saturation applies only at the   point in the reference model
     that saturates at 16 returns w1 to w3 as about           weight output (section 4.1).             (section 4.8).
     0.01 instead of 1.
DR7  History after power-up. A strobe to a beam not moderate  Valid bits cleared by reset, zero words  empty_history (every beam
     yet estimated sends 32 random words, which               for clear bits. Refined to one bit per   before any estimate gives zero
     drive the auxiliary beams with weights up to             word by SR2.                             words), run ahead of
     full scale.                                                                                       close_after_quiet in one
                                                                                                       simulation
DR8  Freeze as one unit-level signal. Raised when   moderate  Each job carries its kind through every  workload (all 32 subbands
     the first flush job enters, it cuts the last             row and the write of d (section 3.4).    bit-exact)
     updates of jobs 506 to 511 in rows 2 to 7, and
     subbands 30 and 31 get wrong weights.
DR9  Update stream against a running restore. A     moderate  The update stream waits for the restore  strobe_race (strobes 80 and 34
     strobe to the beam under re-estimate just                to end and then sends all 32 words       cycles before the update stream,
     before the last flush writes makes the restore           (section 6.6).                           and a waiting stream cancelled)
     read old words for subbands 30 and 31, and the
     precoder keeps them if the update stream is
     dropped.
DR10 Unequal bank latency. Near banks that return   moderate  Every bank has the same pipeline depth,  workload (FIGURE rmw_cycles)
     one cycle before the far bank make two results           and the latency is counted at the bank   on RTL and netlist, at most 10
     meet at one operand register. Counted from the           pins (section 13.2).
     scheduler address register, the far bank also
     reaches exactly 10 cycles.
==== ============================================== ========= ======================================== ==============================

The review found the following sound: the update and flush equations against
least squares (to 1e-15 with the specification's conjugation), the bank
rotation at one and two internal PEs, every memory mapping against its macro
depth, the re-estimate count, the 3-cycle restore path, the 8-cycle
read-modify-write with the macro's 218 ps access, the pin counts per edge and
the macro fit at 50% utilization on 408 um by 136 um.

2. Second review
================

A second review of the fixed plan worked the cases below.

==== ============================================== ========= ======================================== ==============================
Id   Failing case                                   Severity  Fix                                      Covered by
==== ============================================== ========= ======================================== ==============================
SR1  A burst at the permitted least spacing. With   serious   Pilots are dropped until the last flush  quiet_time (probes bracket the
     the quiet time ending at the last snapshot               job has been issued, and the least       end of the quiet time, next
     read (about 14,400 cycles), the next burst               spacing is restated as that quiet time   burst right after it),
     closes while the previous flush still runs.              (section 6.3).                           workload (bursts at the least
     Its re-estimate either overwrites factors that                                                    spacing)
     are being flushed or waits and misses the
     24,000-cycle limit.
SR2  An incomplete first burst. With a subband      moderate  One valid bit for each beam and subband, partial_burst (never-written
     short of pilots, the update stream sends all             zero words for clear bits in restore and words as zero, good words
     32 words of the beam, and that subband's word            update streams (section 6.5).            kept)
     is whatever the SRAM held at power-up.
SR3  Flush x path sized from observed values. Legal moderate  Overflow flagged at every row of a       flush (flush_overflow case,
     factors with R(r, r+1) = -2.5 and weights of             flush. The history word is kept and      words kept, mask set)
     0.9 drive x to 244, beyond any x range chosen            OVERFLOW_MASK reports the subband
     from the model's cases, and the saturated                (section 3.5).
     flush gives wrong weights without notice.
SR4  Update stream across a strobe. An update       moderate  Every strobe cancels any running or      strobe_race (a strobe cancels
     stream that a strobe interrupted, or that                waiting update stream (section 6.6).     a waiting stream), workload (a
     waits behind the restore, later sends the old                                                     strobe cuts a running stream)
     beam's words to a precoder that now serves
     another beam.
SR5  Settings not tied to a burst. A write to       moderate  EST_BEAM, FORGET and DIAG_INIT are       zero_and_silent,
     EST_BEAM during a re-estimate splits its words           copied at the burst close (section 6.2). forget_extremes and flush
     between two beams, and a write to FORGET or                                                       (settings written again during
     DIAG_INIT mixes two settings in one estimate.                                                     the second re-estimate)
==== ============================================== ========= ======================================== ==============================

3. Cases found in the design work
=================================

The cases below came up while the units were designed.

==== ============================================== ========= ======================================== ==============================
Id   Failing case                                   Severity  Fix                                      Covered by
==== ============================================== ========= ======================================== ==============================
DC1  A burst that closes while the previous         moderate  The close waits in the scheduler with    close_after_quiet (gap close
     re-estimate drains. A BURST_GAP close within             its own copies and starts when the       140 edges before the previous
     about 200 cycles of the end of the quiet time            scheduler is idle (section 6.3).         update stream, settings
     would replace the settings and the subband set                                                    written after it unused), run
     that the last flush jobs still use.                                                               after empty_history
DC2  DIAG_INIT is written in two packets. A burst   minor     None in hardware, because the 40-bit     factor_window (closes between
     that closes between them copies one new and              value does not fit one data word. The    the packets in both orders,
     one old half.                                            sender writes both halves while no burst weights and factor words
                                                              can close.                               against the model). The rule
                                                                                                       is stated in the interface
                                                                                                       datasheet, section 7.3.
DC3  Clock trunk on M7 along the spine. M7 is a     moderate  The trunk runs north on M7 and east on   Trial tree at the first
     vertical layer in the kit, and the router                M6, which has about the same resistance. placement, clock report at
     keeps each layer to its direction, so the                The estimate is unchanged (section 9).   every corner
     east-west trunk of DR5 cannot be built on M7.
DC4  Read wiring of the macro channels. The two     moderate  Open. The banks of each channel half are Not covered yet. Congestion
     banks that face a channel half put their read            to be combined inside the channel, by    report of the first global
     data into it, which fills about 77% of its               placement or by splitting the            route.
     tracks before local wiring, and a flat 8-to-1            multiplexer in the RTL (Nulling engine
     capture read multiplexer can pull up to 1,024            bus plan, section 6).
     read wires across the capture spine (92% of
     its tracks).
DC5  A strobe held high. Every edge that sampled    major     Release 1.2 takes a strobe only at an    held_strobe (holds of 40 and
     ``beam_strobe`` high started a restore, so a             edge that samples it high after one that 440 edges and alternate-edge
     40-edge hold kept a flush write off H0 for 39            sampled it low, with one register for    strobes across H0 writes,
     cycles against the datasheet's two, and sent             the last level, cleared by reset         every word read back), then
     no restore word. A hold of a few hundred                 (section 6.6). A held strobe is one beam strobe_reset (strobes held
     edges could load a second weight word over a             switch.                                  across and raised at the
     waiting one in the flush unit.                                                                    reset release)
==== ============================================== ========= ======================================== ==============================

4. Review of release 1.4
========================

The interface datasheet, RTL and testbench of release 1.4 were reviewed
against the requirements for functional faults that a few gates can fix. The
PE arithmetic, the scheduler's job pipeline and INTERNAL_PES = 2 were not
traced. Section numbers in this table refer to the Nulling engine interface
datasheet.

==== ============================================== ========= ======================================== ==============================
Id   Failing case                                   Severity  Fix                                      Covered by
==== ============================================== ========= ======================================== ==============================
RV1  A CLEAR_DISCARDED write whose response edge    moderate  An event that meets its clear is kept,   clear_collision, run after
     meets a burst discard at its gap close. The              so DISCARDED reads 1 and a counter       counters (each clear against
     clear wins, so STATUS.DISCARDED reads 0                  reads 1 (sections 7.2 and 8). Release    its event at one edge, alone
     though the burst closed with no re-estimate,             1.5 changes the capture buffer.          and among drops on every edge
     and software keeps the old weights without                                                        from W-2 to W+2, and
     knowing. The three drop counters lose a drop                                                      discards one edge either
     the same way, and the collision table gave no                                                     side). Fails on releases 1.0
     outcome for DISCARDED.                                                                            to 1.4 (tb/pending).
RV2  A HISTORY_DATA read of an H0 word whose        low       The datasheet gives L+11 (section 6.4).  history_deadline, run after
     header is transferred at edge L, with strobes            Letting the read pass the flush write    strobe_race (eight reads
     taken at L-1, L+4 and L+6 and a flush write to           would break the two-cycle bound on       placed 2 to 9 edges before H0
     H0 falling due after L+2. H0 is busy on four             flush writes. No RTL change.             flush writes, each response
     cycles in a row, and the header comes after                                                       edge printed). Three reach
     edge L+11, where the datasheet said L+10.                                                         L+11 and fail with
                                                                                                       +history_response=10.
RV3  A write of a clear bit alone to CONTROL        note      One sentence in section 7.2.             control_clear, run after
     (0x100) also writes CAPTURE_ENABLE as 0 and                                                       partial_burst (each clear bit
     stops capture. This follows the register                                                          alone stops capture, and a
     table, but the datasheet did not warn of it.                                                      read-modify-write that keeps
                                                                                                       bit 0 keeps it on)
==== ============================================== ========= ======================================== ==============================

5. Review of the 1.25 GHz grade plan
====================================

The plan of the 1.25 GHz grade (specification, section 16, as first drafted
with re-pipelined PEs) was reviewed against the requirements and the
released specification and datasheet, and its budgets were recomputed. The
stage budget, the port budgets, the read-modify-write, row-to-row and
restore budgets, the bank rotation, the row buffers, the re-estimate and
the power and IR estimates were found sound. Hold at FF, the SRAMs' minimum
period and pulse width, reset, clock-gate enable and scheduler control
paths, the bench's timed collision cases at new latencies and the
datasheet's period were not checked by the review. The trial at 800 ps then
met every path class with the RTL unchanged (specification, section 16.3),
so no latency moved and SG1 and SG4 cover an unchanged RTL.

==== ============================================== ========= ======================================== ==============================
Id   Failing case                                   Severity  Fix                                      Covered by
==== ============================================== ========= ======================================== ==============================
SG1  One RTL with a define for both grades. Stages  moderate  No stage is added, so the grade has no   Release run R27 rebuilding
     added under the define change the text that              define and the RTL, the reverse patches  releases 1.0 to 1.5 with their
     the reverse patches of releases 1.0 to 1.4               and the older RTL's checksums do not     known final DEFs; make
     apply to and may rename registers, which                 change. Release 1.5's final netlist      eco-points of release 1.5
     would stop the rebuild of releases 1.0 to 1.5            stays equal to the one RTL.              finding the same four
     and the register pairing of release 1.5's                                                         registers; release 1.5's
     metal-only fix.                                                                                   final netlist proved equal to
                                                                                                       the RTL (make equiv-final).
SG2  A level with its own limits file was held to   rejected  None. The lock check passes on the       ``make limits-compare`` in CI:
     fail the lock check and never pass.                      grade's configuration, noting that its   PASS with the period and both
                                                              limits are its own. The grade's limits   SRAM estimates differing, seen
                                                              are held to the locked ones by an own    failing on a file with the
                                                              check, which allows only the period and  cell ceiling changed as well.
                                                              the two SRAM estimates to differ.        Lock check on the grade's
                                                                                                       configuration in CI.
SG3  The plan's 53,500 cells do not give its 55 to  low       The plan gives about 53,400 cells        Specification, section 16.6:
     56% utilization, and four new register ranks             synthesized, about 68,500 placed and     55,346 cells synthesized,
     carry about 400 bits before any hold buffer.             about 54.5% utilization.                 68,183 at the end with the
                                                                                                       spares, 54.02% utilization,
                                                                                                       no register added.
SG4  At two internal PEs the row-1 boundary         low       The row-1 boundary operation has two     The array's unit bench at two
     operation gives its result LAT_BOUNDARY + 3              beats at two internal PEs (specification internal PEs, bit-exact
     cycles after its operand (17, or 20 with the             sections 5.2 and 16.4), LAT_BOUNDARY + 3 against the model on every
     plan's stages). With one 14-cycle beat the               is 17 of 28, and the scheduler's         case and the overlapped
     first row-1 operation would use the previous             elaboration check holds the row hold     bursts: rmw 8, 10,520 cycles
     job's rotation.                                          against LANES beats.                     from close to estimate (run
                                                                                                       R25).
==== ============================================== ========= ======================================== ==============================

6. Review of the compact-outline plan
=====================================

The plan of the compact outline (specification, section 17, as first
drafted) was reviewed against the requirements and the released project's
scripts and records, and its sizes were recomputed. The region lengths along
the 374 um core, the capture spine, the 233 pins of the east edge (22.3 um
needed on 27.1 um), the cycle bounds with release 1.5's stations and the
clock estimate were found sound. The routing tracks of the long buses at the
new spine height and the IR drop at the higher power density were not
checked by the review. The floorplan trials then measured both with the
global route and the IR estimate of a placement (specification, sections
17.4 and 17.6).

==== ============================================== ========= ======================================== ==============================
Id   Failing case                                   Severity  Fix                                      Covered by
==== ============================================== ========= ======================================== ==============================
CO1  The swap floor of 15 ps has no guard band.     serious   Swap floor of 15 ps plus the guard band  The goal
     Release 1.5 swapped at 19.1 ps (the bar plus             measured on the compact layout, never    setup_slack_func_SS_ns of at
     the flow's 4.06 ps difference from the                   below 19.1 ps, set for the compact       least 0.015 in the record and
     sign-off). Release 2.0 swapped at 5 ps and               outline alone. The flow read 0.06 to     release runs of release 3.0.
     signed off at +3.6 ps, so a floor of 15 ps               3.76 ps below the sign-off at the 20     The guard-band table of the
     would end near 13.6 ps. The grade setting of             worst endpoints of the routed 3.0-flow   compact layout (make
     the flow gave 5 ps to any grade build, and no            layout, so the floor is 19.1 ps. A       RELEASE=3.0-swap guard-band,
     limit or goal would catch the miss.                      sign-off goal holds setup at SS to at    specification, section 17.9).
                                                              least 15 ps (specification, sections
                                                              17.1 and 17.9).
CO2  Pin order left to the placer. Release 1.5's    serious   Each edge is placed as one ordered run   The sign-off's frozen check of
     order of single pins (rst_n before clk, which            in the order read from release 1.5's     ports and pin order against
     end of each scan chain comes first, scan_en              final DEF, and the floorplan stage reads release 1.5's final DEF. The
     between scan_in[3] and scan_out[3]) followed             every edge's order back and fails if it  pin-order comparison of the
     its netlist, and any flip fails the frozen               differs (specification, section 17.5).   views (make RELEASE=3.0
     pin-order check. Copying the pins from release                                                    view-changes), seen failing on
     1.5's DEF, as release 2.0 does, cannot work,                                                      a pin table with rst_n and clk
     because its east and north pins lie outside                                                       swapped.
     the new die.
CO3  The drafted core of 374.4 x 124.8 um gives a   serious   Core fixed by size, 374.22 x 124.74 um   The sign-off's die-area goal.
     die of 378.72 x 129.12 um (48,900.3 um2), over           (6,930 sites, 231 row pairs), and die    The target check, which passes
     the goal. 124.8 um is not a whole number of              378.54 x 129.06 um (48,854 um2). The     on 3.0-flow and was seen
     row pairs, and at 63% utilization the                    target check is set per release          failing on release 1.0's
     floorplan rounds up to 232 pairs (49,269 um2)            (specification, section 17.2).           placement with "FAIL outline
     once the cells pass about 8,200 um2. The                                                          core 419.634 x 139.860 um" and
     target check also accepted only 50% starting                                                      "FAIL die area ... 61125.7 um2
     utilization.                                                                                      (at most 48900 um2)".
CO4  The processing region's free area counted the  moderate  The trial is judged on placeable area.   The five floorplan trials of
     register files' halos. About 6,500 um2 of                The fallback puts the scheduler in the   release 3.0 with density by
     cells on about 11,400 um2 placeable is 57%,              capture spine east of the eastern        region, congestion map and
     near the placement density of 0.62, not 53%.             capture channel and narrows the capture  placed slack by class (make
     The fallback of moving the register-file                 pin channels. It was not needed, since   RELEASE=3.0-flow
     columns toward the edges gains nothing, since            the placement put 4,641 um2 of cells on  floorplan-trial,
     they already stand against the edges.                    11,019 um2 (42.1%, specification,        specification, sections 17.3
                                                              section 17.3).                           and 17.4).
CO5  Spare reach of 30 um on about half the free    moderate  Packing margin of 6 um for the compact   make RELEASE=3.0 spare-reach
     area. Release 2.0 at 54% already left 55                 outline, and every register and clock    in the record run of release
     registers up to 35.75 um from a cluster at a 2           gate within 30 um of a complete cluster, 3.0, with the empty far list,
     um margin, the 6 um margin was given only to             none listed (specification, section      largest distance 29.40
     grade builds, and "or listed" would hide the             17.10). The margin is the spread of the  um. The margin was not
     same miss.                                               1.25 GHz grade's clusters, because no    measured on a compact trial.
                                                              spare stage ran on a compact trial.
==== ============================================== ========= ======================================== ==============================

7. Review of the hand-off and checks
====================================

The constraints, checks and hand-off files of the three products that ship
were compared with the requirements and the project's own documents. Five
were found weaker than stated, none hiding a known functional failure. Each
was mended at its cause and all three products were signed off again (runs
R34 to R42, ``runs/r34_handoff.rst``).

==== ============================================== ========= ======================================== ==============================
Id   Failing case                                   Severity  Fix                                      Covered by
==== ============================================== ========= ======================================== ==============================
HC1  Release 2.0's hand-off SDC at 909 ps. The      serious   Each mode's SDC is written from the      The read-back of make views,
     standalone SDC rule took the mode's file from            product's own constraints of that mode,  seen failing on release 2.0's
     the target's name, so the three functional SDC           and the read-back holds each clock's     functional SDC as the old rule
     files of the 1.25 GHz grade named                        period to the product's limits for the   wrote it (909 ps against 800
     constraints/func.sdc's period, and the flow's            mode (integration notes, sections 6.2    ps); record run R37 of release
     port slack that the comparison reads came from           and 8.2).                                2.0.
     the same file. A chip timed with them gives
     every boundary path 109 ps that it does not
     have.
HC2  scan_en had a 4 ns budget in the datasheet and serious   Mode shift times both values of scan_en  The sign-off's slack and
     no timing. Both modes held it by case                    with the scan ports' budget. Scan        electrical checks in mode
     analysis, so no mode timed its tree from the             enables that the tree's repair leaves on shift in record runs R35 to
     pin to the scan enables and clock-gate test              the port net join the tree: in the ECO   R37; the frozen check of
     enables. Timed, it showed a scan enable on the           stage of the products' flow, and in      release 1.5 (M7 and V6
     port net itself, which missed hold by 44.5 ps            release 1.5's metal-only fix, which cuts unchanged).
     at SS, and a port that drove logic with no               scan_en's branch below its M6-M7 via
     buffer.                                                  (integration notes, sections 5 and 7.3).
HC3  Size bar at twice the plan. The limits set     moderate  cells = 52000 in all three limits files, The sign-off's size check in
     cells = 104000, so synthesis could hold                  so the bar is 78,000 synthesized cells   R35 to R37 (52,936 and 55,346
     156,000 cells, three times the planned 52,000,           (specification, section 13).             cells); make limits-compare in
     and logic that doubled would pass.                                                                CI.
HC4  A register list wider than its reason. The     moderate  Each pattern names one array up to its   The sign-off's rtl check in
     pattern u_scheduler.boundary* also listed the            index (u_scheduler.boundary[* and the    R34 and R35 to R37; none of
     scheduler's plain registers boundary_valid,              like).                                   the scheduler's registers is
     boundary_update, boundary_init,                                                                   among its undecided points.
     boundary_xr_re, boundary_xr_im and
     boundary_delta (75 bits), whose loads then
     rested on random runs.
HC5  CI placed and proved only release 1.0's RTL,   moderate  CI runs the flow through placement with  CI runs of R34 and R38.
     so an unmatched constraint, an unconstrained             its checks, proof and early sign-off for
     endpoint or a differing netlist on the shipped           2.0-flow and 3.0-flow, which read
     RTL, the 1.25 GHz constraints or the compact             release 1.5's pins from a committed pin
     floorplan passed CI.                                     file, and keeps release 1.0's.
==== ============================================== ========= ======================================== ==============================

