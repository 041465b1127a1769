.. ============================================================================
.. r1_first_pass.rst : first full pass to GDS
.. ============================================================================

=============================
R1: first full pass to GDS
=============================

The integrated RTL was taken through every stage to a merged GDS with the flow
of commit 38b8485, at eight threads. No sign-off run was made on it. Three
problems were found and fixed in the scripts during the pass.

Register-file pins. The first detailed route left 1,602 violations on M4, all
at the pins of the register files whose pin edge faces east (mirrored). Their
pin column lay on an M5 track. The macro placement now moves each mirrored
macro west by less than 48 nm until its pin column falls between two M5
tracks, and the route came out with no violation. The cause is inferred from
the track positions and was not proved further.

Clock insertion. A hand-built trunk with taps every 51 um put the taps 205 ps
apart on a trial netlist, and its insertion at SS was 354 ps against the limit
of 350. The tree builder is now rooted at the southwest pin, with its top three
levels as the trunk (SLVT buffers, M7, double width), a buffer of its own for
each macro clock pin on the register tree, and clock gates sized to ICGx4. The
insertion fell to 333 ps.

SLVT share. At the stock leakage price synthesis chose 47.6% SLVT cells on a
trial netlist, against the limit of 35%. At a price of 0.15 the share is 7.1%
after synthesis and 10.6% in the final netlist.

The figures of the pass are given below.

=============== ========== ========== ==================================
Stage           Setup ps   Hold ps    Note
=============== ========== ========== ==================================
Placement       +2.1       -6.6       ideal clocks, 52.2% utilization
Clock tree      +22.4      +10.0      insertion 333 ps, skew 43 ps (SS)
Global route    +13.1      +10.0      estimated wires, 0 overflow
Detailed route  n/a        n/a        0 violations, 0 antenna
Final, RC read  +58.6      -14.3      hold TNS -357.8 ps at FF
ECO             +12.3      +10.0      37 cells, 74 nets routed again
=============== ========== ========== ==================================

The final view had been written from the routed database, so it kept the hold
misses that only the ECO stage repaired. The ECO stage now runs between routing
and fill, and finishing starts from its database (run R2). The ECO's own slack
was later found to rest on estimated wires, because the timer sees an
extraction only through a SPEF that is read back. This was also fixed for R2.
