.. ============================================================================
.. sdc_comparison.rst : hand-off SDC against the flow, release 1.1 layout
.. ============================================================================

=============================================
Hand-off SDC against the flow on release 1.1
=============================================

The hand-off SDC of release 1.1 counted every port budget from the mean clock
arrival at the block's registers. The constraints of the flow and the
sign-off count the same budgets from the clock pin of the register nearest
that mean, and the timer takes the late arrival at that pin for a ``-max``
delay and the early arrival for a ``-min`` delay. The mean lies between the
two, so the hand-off SDC gave inputs a later hold launch and an earlier setup
launch than the flow, about half the early to late spread of the tree in each
direction. Outputs were off by the same amount in the pessimistic direction.

Commit 1d1cc9f writes the reference register's late arrival into every
``-max`` delay and its early arrival into every ``-min`` delay. It also adds
the comparison of every signal port in each mode and corner
(``make sdc-compare``, part of ``make views``).

Run
===

The run used the final DEF and SPEF of release 1.1 as run R11 built them
(206,936 components) and the hand-off netlist and SPEF of release 1.1, all
copied into a build folder of its own, at commit 1d1cc9f. The hand-off SPEF
is the same file as the final SPEF. The scripts were called directly, with
the environment of ``flow/config.mk`` and four threads, two sessions at a
time.

=================================================== ==================== ============
Step                                                Sessions             Time each
=================================================== ==================== ============
New SDC and flow slack table (final DEF and SPEF)   6                    96 to 116 s
Read-back of release 1.1's SDC, hand-off table      6                    76 to 96 s
Read-back of the new SDC, hand-off table            6                    62 to 77 s
Comparison (``scripts/sdc_compare.py``)             2                    under 1 s
=================================================== ==================== ============

Writing the port table adds about a minute to a session, for 586 ports
searched twice each. ``make sdc-compare`` was also run on finished tables
and gave the same verdict as the script.

A first pass had been run on a copy of the final folder that turned out to
hold release 1.0's layout (206,929 components) beside release 1.1's views.
Its figures are not used below. The new SDC passed there as well, with every
difference between -0.10 and 0.00 ps. Two problems found on the way were
mended before the figures below were taken. The first port tables held the
supply ports ``VDD`` and ``VSS``, which the comparison refused, so supply
ports are now left out. A SPEF whose nets the DEF lacks gave only warnings,
so the make rule now fails on any warning of the timer session other than
the kit's Liberty notes (STA-1212). Its test was seen to fire on the log of
a session that read a SPEF of release 1.1 on the DEF of release 1.0.

Release 1.1's SDC
=================

The comparison failed in every mode and corner. Its summary is given below,
with the largest difference (hand-off minus flow, ps) and its port.

.. code-block:: text

   Mode   Corner   Ports  Setup                      Hold                       Result
   func   slow     586    +20.08 at cfg_in_data[11]  +20.14 at pilot_data[111]  FAIL
   func   typical  586    +14.29 at pilot_data[220]  +14.38 at pilot_data[0]    FAIL
   func   fast     586    +11.47 at beam_index[0]    +11.47 at pilot_data[0]    FAIL
   shift  slow     586    +19.18 at beam_index[0]    +19.22 at beam_index[1]    FAIL
   shift  typical  586    +14.27 at beam_index[0]    +14.19 at beam_index[1]    FAIL
   shift  fast     586    +11.69 at scan_in[3]       +11.70 at beam_index[0]    FAIL

   sdc_compare: FAIL

The first lines for mode ``func`` at the slow corner read as follows.

.. code-block:: text

   FAIL func slow: pilot_data[111] hold hand-off 146.24 flow 126.10 difference +20.14
   FAIL func slow: pilot_data[157] hold hand-off 142.83 flow 122.69 difference +20.14
   FAIL func slow: pilot_data[158] hold hand-off 135.61 flow 115.47 difference +20.14
   FAIL func slow: 606 more port checks over the limit
   FAIL func slow: 586 ports, over the limit 616; setup +20.08 at cfg_in_data[11]; hold +20.14 at pilot_data[111]; ...

In mode ``func`` 616 of the 1,167 timed port checks were over the limit at
each corner, and in mode ``shift`` 20 of 33. Every input check failed except
the path delay limit of ``rst_n``, and no output check failed, because for
outputs the mean made the hand-off SDC pessimistic by the same amount.

New SDC
=======

The comparison passed in every mode and corner. Every difference lies
between -0.10 and 0.00 ps, which is the rounding of the written delays. The
worst port of each mode and corner is given below (ps). ``rst_n`` has the
same path delay limit on both sides, so its setup difference is 0.00.

===== ======= ===================== ========================= ======
Mode  Corner  Setup                 Hold                      Result
===== ======= ===================== ========================= ======
func  slow    0.00 at rst_n         -0.03 at cfg_out_data[0]  PASS
func  typical 0.00 at rst_n         -0.02 at beam_index[1]    PASS
func  fast    0.00 at rst_n         -0.03 at pilot_data[0]    PASS
shift slow    0.00 at rst_n         -0.02 at cfg_in_ready     PASS
shift typical 0.00 at rst_n         -0.01 at pilot_valid      PASS
shift fast    0.00 at rst_n         0.00 at beam_index[0]     PASS
===== ======= ===================== ========================= ======

The reference registers and their arrivals on the flow's parasitics are listed
in the integration notes, section 2.3.

Against the sign-off
====================

The sign-off extracts the parasitics again and picks its reference register
on them. Its extraction sets a resistance on every via layer first, which the
extraction of ``flow/finish.tcl`` does not. The sign-off does not write a
slack for every port, but its timing facts of run R11 (``sta.tsv``) hold the
worst slack of every output and of every register input with the path's
start. The ports that start such a path were compared outside the make flow,
as an extra reading. The largest gains of the hand-off read-back over the
sign-off are given below (ps).

===== ======= ================================ ================================
Mode  Corner  Release 1.1's SDC, setup / hold  New SDC, setup / hold
===== ======= ================================ ================================
func  slow    +23.82 / +30.08                  +3.73 / +12.24
func  typical +18.72 / +22.94                  +4.42 / +8.54
func  fast    +16.95 / +19.72                  +5.45 / +8.22
shift slow    +21.43 / +25.49                  +2.76 / +6.19
shift typical +17.52 / +19.10                  +3.22 / +4.90
shift fast    +16.45 / +16.03                  +4.76 / +4.33
===== ======= ================================ ================================

To find the cause, the new script was run once more in mode ``func`` at the
slow and fast corners, on release 1.1's DEF with the sign-off's own SPEF of
run R11. It picked the sign-off's reference registers
(``u_boundary_pe.square_im_2[45]``, late 275.62 ps, and
``u_boundary_pe.b_top_7[13]``, late 192.08 ps, where the sign-off's report
gives 192.1 ps), and its port slacks equal the sign-off's within 0.005 ps at
all 583 compared hold checks and at 583 of 584 setup checks of each corner.
The last one (``cfg_in_valid``) is 27.7 ps (slow) and 15.8 ps (fast) lower
in the script, which times every path from the port where the
sign-off's row holds only the worst path into each register. The remaining
gap therefore comes from the hand-off SPEF, which is the flow's extraction
and differs from the sign-off's, and not from the way the SDC counts its
budgets. Neither the SPEF nor the extraction is changed here, so a chip that
times the block with the hand-off SPEF and SDC still sees up to 12.2 ps more
port slack than the sign-off.

Not checked
===========

- The comparison is with the flow's timing on the flow's SPEF, as the check
  is specified. No check in ``make`` compares the hand-off SDC with the
  sign-off's own parasitics.
- In mode ``shift`` only 17 setup and 16 hold checks are timed at each
  corner. The other functional ports reach registers that take their scan
  input, so both sides leave them untimed.
- The read-back fails on warnings printed while the SDC is read, but not on
  a warning while the netlist or SPEF is read. The hand-off netlist draws
  warnings for every fill cell, so the rule of the writing session can't be
  used there as it is.
- The layout of release 1.2 was not built in this run.
