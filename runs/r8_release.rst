.. ============================================================================
.. r8_release.rst : release run of release 1.0
.. ============================================================================

==========================
R8: release run, 1.0
==========================

Run R8 is the release run of release 1.0. The repository was cloned at commit
72862cb into an empty folder with an empty build folder, and ``make own-checks
picture views`` built every stage from RTL to GDS, the project's own checks
and the hand-off views. The checkout was then brought to commit f782d1b, which
changes only the SDC read-back script, documents and the record of run R7, and
``make signoff SIGNOFF_OPTIONS=--release`` was run. No layout stage ran again.
The read-back of the hand-off SDCs ran again with the corrected script, and the
final-netlist proof and the four-state and scan simulations, which keep no
stamp, ran again.

The layout is that of closure run R7. The synthesized and final netlists, the
DEF, the SPEF, the LEF and the Liberty views of the two runs have the same
checksums, and their GDS files differ only in the dates of the structure
headers.

1. Sign-off lines
=================

The sign-off gave SIGNOFF PASS with the release bars applied: 30 checks
passed, among them ``goals`` with ``die_area_um2`` at 61,126 um2 (at most
61,126) and ``record``, which found all 16 figures of ``runs/signoff.csv``
equal to those of run R7. Its lines are listed below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  bench        15 of 15 items passed, 130 s
    PASS  crossings    3 of 3 items passed, 136 s
    PASS  macros       11 of 11 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  electrical   13 of 13 items passed, 270 s
    PASS  slack        36 of 36 items passed, 277 s
    PASS  corners      11 of 11 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  gatesim      24 of 24 items passed, 677 s
    PASS  routing      6 of 6 items passed, 745 s
    PASS  power        3 of 3 items passed, 797 s
    PASS  exceptions   3 of 3 items passed, 818 s
    PASS  clocks       10 of 10 items passed, 818 s
    PASS  constrained  19 of 19 items passed, 818 s
    PASS  sdc          20 of 20 items passed, 820 s
    PASS  drc          3 of 3 items passed, 957 s
    PASS  ir           2 of 2 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 1035 s
    PASS  rtl          7 of 7 items passed, 1751 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 42 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2. Own checks
=============

The project's own checks passed in the same checkout. The lines below are
quoted from its log.

::

    PASS equivalence of build/final/nulling_engine.v and the RTL
    netlist_nulling_engine: FOUR-STATE PASS
    PASS chain 0 ... PASS chain 7 (eight chains of 1,468 flops)
    PASS SLVT share 11.7 % (at most 35 %)
    PASS every floorplan and scan target
    PASS every endpoint is timed in some mode
    PASS insertion, skew and port register spread at every corner
    PASS 3 trunk nets read
    PASS 64 segments measured at both corners
    PASS setup func slow: 27856 endpoints classified
    PASS hold func fast: 27855 endpoints classified
    PASS hold shift fast: 27855 endpoints classified
    PASS utilization 53.73% (at most 70%)
    PASS the views agree on outline and pins

3. Hand-off views
=================

``make views`` wrote the files below to ``build/views``. Sizes are in bytes.

==================================== =========== =============================================
File                                 Size        Contents
==================================== =========== =============================================
``nulling_engine.gds``               109,871,036 Layout, merged with the cells and macros
``nulling_engine.lef``               95,400      Abstract with pins, obstructions and straps
``nulling_engine.v``                 14,408,363  Final netlist
``nulling_engine.spef``              112,724,187 Parasitics of the final layout
``nulling_engine_slow.lib``          1,587,415   Timing model, slow corner
``nulling_engine_typical.lib``       1,577,636   Timing model, typical corner
``nulling_engine_fast.lib``          1,599,536   Timing model, fast corner
``nulling_engine_func_slow.sdc``     4,385       Standalone constraints, func, slow
``nulling_engine_func_typical.sdc``  4,391       Standalone constraints, func, typical
``nulling_engine_func_fast.sdc``     4,385       Standalone constraints, func, fast
``nulling_engine_shift_slow.sdc``    4,288       Standalone constraints, shift, slow
``nulling_engine_shift_typical.sdc`` 4,294       Standalone constraints, shift, typical
``nulling_engine_shift_fast.sdc``    4,288       Standalone constraints, shift, fast
``nulling_engine_pins.csv``          28,194      Pin order with layer, edge, position
``nulling_engine_macros.csv``        2,294       Macro instance, master, position, orientation
==================================== =========== =============================================

Each standalone SDC was read in a fresh timer session that loaded only the
kit's LEF and Liberty of its corner, the hand-off netlist and the hand-off
SPEF. The lines below are quoted from ``build/views_work/readback_func_slow.log``
and ``readback_shift_fast.log``. Nothing was printed between the begin and end
markers of the SDC read in any of the six sessions, and the verdicts of all
six are PASS.

::

    sdc_readback: begin build/views/nulling_engine_func_slow.sdc
    sdc_readback: end
    sdc_readback: input setup worst slack 177.9 ps at u_capture_buffer.pilot_subband_q[1]$_DFF_P_/D
    sdc_readback: input hold worst slack 80.3 ps at u_config_port.word_q[9]$_DFFE_PP_/D
    sdc_readback: output setup worst slack 174.4 ps at cfg_out_data[21]
    sdc_readback: output hold worst slack 82.3 ps at weight_data[86]

    sdc_readback: begin build/views/nulling_engine_shift_fast.sdc
    sdc_readback: end
    sdc_readback: input setup worst slack 387.3 ps at u_reset_sync.sync_first$_DFF_P_/D
    sdc_readback: input hold worst slack 38.6 ps at u_config_port.second_word$_DFFE_PP_/D
    sdc_readback: output setup worst slack 5812.9 ps at scan_out[2]
    sdc_readback: output hold worst slack 60.0 ps at weight_valid

The tables of the integration notes (pins, macros, figures of the views and the
read-back slacks) and of the bus plan were regenerated from this layout.

4. Not run
==========

- Antenna checks: the kit has no antenna rules.
- The record was compared, not written (``--release``).
- The gap count wrap found by a probe (``runs/bench_gaps.rst``) has no
  committed run, so neither the bench nor the gate-level simulation covers it.
- The figures that involve the SRAMs rest on the platform's typical-only macro
  views and are estimates.
