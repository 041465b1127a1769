.. ============================================================================
.. spef_comparison.rst : hand-off SPEF against the sign-off's extraction
.. ============================================================================

==============================================================
Hand-off SPEF against the sign-off's extraction on release 1.2
==============================================================

The hand-off SPEF of release 1.2 is the layout tool's extraction in
``flow/finish.tcl``. The sign-off extracts the final DEF again in OpenROAD
with the platform's rules file and a resistance on every cut layer
(integration notes, section 2.3). Timed on the hand-off SDC
and SPEF, a port therefore gained up to 12.2 ps of slack over the sign-off
in run R11, and the SDC comparison of ``make views`` did not see it,
because its reference was the flow on the same SPEF.

The via resistances are now a setting of ``flow/config.mk``
(``EXTRACT_CUT_RESISTANCE``), which ``flow/extract.tcl`` puts on the
technology's cut layers before it extracts a DEF in OpenROAD. Where
``EXTRACT_SIGNOFF`` is 1 (release 1.3), the final stage replaces its SPEF
with that extraction. From release
1.3 the views step extracts the final DEF once more as the reference of the
comparison (``SPEF_REFERENCE = signoff``). Releases 1.0 to 1.2 keep their
settings.

Runs
====

All runs were made with the first version of the comparison (commit 292c2a7
of a side branch, which 587764e brought into main with the setting renamed),
with four threads, on copies of the release 1.2 build of run R14 (commit
af11ddb) in a build folder of their own. The final stage was run with ``make`` on R14's patched database. The
comparison was run with ``make sdc-compare`` on R14's final, view and work
folders, with ``SPEF_REFERENCE_1.2=signoff`` on the command line and the
final database held old (``-o``).

================================================ ========== ===============
Step                                             Sessions   Time each
================================================ ========== ===============
Final stage, setting off                         1          11 s
Final stage, setting on (with the extraction)    2          60 s
Reference extraction (``flow/extract.tcl``)      1          50 to 55 s
SDC and reference slack table, on the reference  6          120 to 160 s
Read-back on release 1.2's SPEF                  6          80 to 100 s
================================================ ========== ===============

The whole ``make -j2 sdc-compare`` took 744 s. The writing sessions read the
larger SPEF of the sign-off's extraction (126 MB, with coupling
capacitances) and take about 40 s longer than on the flow's (96 to 116 s in
*Hand-off SDC against the flow on release 1.1*).

Final stage
===========

With the setting off, the final database, DEF, netlist, SDC, SPEF and report
are identical by SHA-256 to R14's, so the views of releases 1.0 to 1.2 stay
as they were released. With the setting on, the database, DEF, netlist and
SDC are again identical, and the SPEF equals the sign-off's
``parasitics/SS.spef`` of R14 byte for byte apart from the date line. The
sign-off's ``TT.spef`` and ``FF.spef`` are the same file as its ``SS.spef``.

.. code-block:: text

   3c3
   < *DATE "03:56:48 Tuesday December 22, 2026"
   ---
   > *DATE "02:41:04 Tuesday December 22, 2026"

A first version set the resistances in the layout session of
``flow/finish.tcl`` itself. Its SPEF was identical to the one before,
because the platform's RC settings, which every stage sources, had already
put the same values on V1 to V8, and the layout tool's extraction reads
them. Its wire segmentation and coupling capacitances differ from the
sign-off's, so the extraction runs in OpenROAD on the DEF
(``tools/README.rst``). The report of the final
stage is still timed on the layout session's own extraction.

Comparison
==========

The comparison failed in every mode and corner. Its summary is given below
(hand-off minus reference, ps).

.. code-block:: text

   Mode   Corner   Ports  Setup                       Hold                        Result
   func   slow     586    +11.04 at weight_beam[2]    +19.26 at pilot_subband[1]  FAIL
   func   typical  586    +15.21 at weight_beam[2]    +21.10 at pilot_subband[1]  FAIL
   func   fast     586    +17.91 at cfg_out_data[22]  +22.52 at pilot_subband[3]  FAIL
   shift  slow     586    +9.29 at scan_out[2]        +12.26 at cfg_in_valid      FAIL
   shift  typical  586    +14.45 at scan_out[2]       +16.07 at scan_in[3]        FAIL
   shift  fast     586    +17.34 at scan_out[2]       +18.26 at scan_in[3]        FAIL

   sdc_compare: FAIL

The first lines for mode ``func`` at the slow corner read as follows.

.. code-block:: text

   FAIL func slow: pilot_subband[1] hold hand-off 201.83 sign-off 182.57 difference +19.26
   FAIL func slow: pilot_subband[3] hold hand-off 131.59 sign-off 112.84 difference +18.75
   FAIL func slow: pilot_data[136] hold hand-off 144.26 sign-off 126.05 difference +18.21
   FAIL func slow: 573 more port checks over the limit

583 of the 1,167 timed port checks in mode ``func`` were over the limit at
each corner, and 16 of 33 in mode ``shift``. The SDC of this trial was
written on the reference extraction, as release 1.3's will be. Its reference
registers are listed below with their arrivals in ps. Against release 1.2's
SDC on the flow's SPEF (integration notes, section 6.6) the late arrival is
10 to 11 ps later at the slow corner, 14 to 15 ps at the typical and about
17 ps at the fast one.

===== ======= ========================================= ====== ======
Mode  Corner  Reference register                        Early  Late
===== ======= ========================================= ====== ======
func  slow    ``g_pe[0].u_internal_pe.xr_im_1[23]``     236.66 275.70
func  typical ``u_boundary_pe.inverse_9[0]``            190.43 219.90
func  fast    ``u_boundary_pe.b_top_7[13]``             165.90 192.08
shift slow    ``u_capture_buffer.gap_count[14]``        235.97 280.08
shift typical ``u_boundary_pe.d_used_2[1]``             189.53 222.41
shift fast    ``g_pe[0].u_internal_pe.s_xj_re_4[20]``   166.17 191.90
===== ======= ========================================= ====== ======

Read back on the flow's SPEF, whose clock arrives earlier, these delays gain
at both ends. The hand-off tables of release 1.2 as released (its SDC read
back on its SPEF in R14) were also compared with the new reference tables,
outside ``make``. That comparison fails as well, with smaller gains.

===== ======= ========================== ============================== ==============
Mode  Corner  Setup                      Hold                           Over the limit
===== ======= ========================== ============================== ==============
func  slow    +5.51 at ``scan_in[2]``    +11.66 at ``pilot_subband[1]`` 625 of 1,167
func  typical +5.09 at ``scan_in[2]``    +9.20 at ``pilot_subband[1]``  621 of 1,167
func  fast    +5.26 at ``cfg_out_ready`` +8.02 at ``pilot_subband[3]``  564 of 1,167
shift slow    +6.49 at ``scan_in[2]``    +6.86 at ``cfg_in_valid``      21 of 33
shift typical +5.60 at ``scan_in[2]``    +5.67 at ``scan_in[3]``        21 of 33
shift fast    +4.68 at ``cfg_out_ready`` +4.16 at ``scan_in[3]``        22 of 33
===== ======= ========================== ============================== ==============

These agree with the gains over the sign-off found in R11 on release 1.1's
layout (up to +5.45 ps of setup and +12.24 ps of hold).

Hand-off SPEF from the same extraction
======================================

To see the check pass where the SPEFs agree, as they will in release 1.3,
the comparison was run once more on a copy of the same folders in which the
final SPEF, and with it the hand-off SPEF, was replaced by the reference
extraction. ``make -j1 sdc-compare`` extracted the reference again, wrote the
six SDC files and read them back on the hand-off netlist and that SPEF, in
1,399 s. The comparison passed in every mode and corner, with every
difference between -0.04 and 0.00 ps.

.. code-block:: text

   Mode   Corner   Ports  Setup                   Hold                      Result
   func   slow     586    +0.00 at cfg_in_ready   -0.04 at cfg_in_ready     PASS
   func   typical  586    +0.00 at cfg_in_ready   -0.02 at cfg_in_data[17]  PASS
   func   fast     586    +0.00 at rst_n          +0.00 at beam_index[0]    PASS
   shift  slow     586    +0.00 at rst_n          -0.03 at scan_out[1]      PASS
   shift  typical  586    +0.00 at rst_n          -0.02 at cfg_in_valid     PASS
   shift  fast     586    +0.00 at beam_index[0]  -0.02 at cfg_in_ready     PASS

   sdc_compare: PASS

A read-back on the sign-off's extraction took 85 to 108 s in this run.

Not checked
===========

- Release 1.3 was not built, and its comparison has not been run. The pass
  above is on release 1.2's layout with a replaced SPEF.
- The Liberty views were not written again from a SPEF with via
  resistances, and the view figures and view changes were not run.
- The report of the final stage (``nulling_engine.rpt``) is timed on the
  layout session's extraction, also where the SPEF is replaced.
- The sign-off itself was not run. Its own timing was not compared port by
  port with the reference tables on release 1.2.
