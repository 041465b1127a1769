.. ============================================================================
.. r0_internal_pes.rst : choice of the internal PE count
.. ============================================================================

=====================================
R0: cell count at one and two PEs
=====================================

The internal PE count is set at the first synthesis to the value whose cell
count comes nearest the planned 52,000. Both values were synthesized from the
RTL of commit dfb881f with the project's synthesis script at SS, 909 ps, before
scan and layout. The count at two internal PEs comes from the same script with
the parameter overridden on the command line of a scratch copy.

The counts are given below.

============ ============== ========== ========== ===================
INTERNAL_PES Standard cells Registers  Area um2   Estimated slack ps
============ ============== ========== ========== ===================
1            53,115         11,744     28,684     +6
2            73,654         15,569     31,849     +4
============ ============== ========== ========== ===================

One internal PE comes within 2.1% of the plan, so INTERNAL_PES stays at 1.
The re-estimate then takes 20,861 cycles at the port (bench run workload),
against the limit of 24,000. The areas include the 21 macros (21,200 um2).
The slack is the synthesis estimate of the layout, not a placed figure.
